# Budgets of the top's own ports that the specification leaves to the project.

# Scan ports on the west edge. In shift they are timed against the 40 ns test
# clock with a quarter period outside; in func they carry nothing and get the
# report link's figures against the clock of their chain.
set budget(scan,shift,input) 10.0
set budget(scan,shift,output) 10.0
set budget(scan,shift,min) 1.0
set budget(scan,func,input) 3.4
set budget(scan,func,output) 3.4

# Resets are asserted without a clock and released through synchronizers. The
# bound lets assertion reach every synchronizer within one core cycle; in shift
# each reset drives its domain's registers directly.
set budget(reset,func) 7.5
set budget(reset,shift) 15.0

# The host reads reg_rdata once its own synchronizer has passed reg_ack, so one
# core cycle settles both
set budget(register,output) 7.5

set budget(pin_load) 0.020          ;# pF, an on-chip neighbour block's input and wire
