Integration notes
=================

Topaz-RX is handed to chip integration as one hard block, ``topaz_rx``, with the four copies of the
partition ``topaz_ctx`` already inside it. It has one supply (VDD, VSS), five clocks and 249 signal pins.
These notes give what the chip must provide at the block's edge and what it receives. Port meanings,
registers and report words are in ``doc/interface.rst``. Figures name the run that gave them (``runs/``).

Release 1.0 is the top of ``rx-eco-11`` with the partition of ``ctx-route-7``. The partition gives
SIGNOFF PASS, but the top gives SIGNOFF OPEN on setup, so the block is **not signed off**. Its known misses are
listed at the end.

Outline and pins
----------------

The outline in ``flow/topaz_rx/config.mk`` is 3733.44 x 2071.44 um (7.734 mm2, 1.80:1), with the core
inset by 7.68 um east and west, 7.56 um south and 3.78 um north. The partition row fills the north part
of the core from its west end, and the east edge from 676.62 um up lies beside the column east of the
row. We give the pins by edge, order and layer. Their coordinates follow from ``flow/topaz_rx/pins.tcl``
and are not repeated here.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 64

   * - Edge
     - Layer
     - Pitch
     - Pins in order
   * - South
     - Metal2
     - 4.80 um
     - West to east: the lane 0 group, the lane 1 group, ``core_clk``, ``core_rst_n``, the lane 2 group
       and the lane 3 group. ``core_clk`` sits under the middle of the partition row, and the groups
       are 19.20 um apart. Each lane group holds, west to east, ``laneN_i[0]`` to ``laneN_i[5]``,
       ``laneN_q[0]``, ``laneN_clk``, ``laneN_rst_n``, ``laneN_q[1]`` to ``laneN_q[5]``,
       ``laneN_marker`` and ``laneN_valid`` (66 pins).
   * - East
     - Metal3
     - 1.68 um
     - South to north from 10.08 um above the partition row's lower edge: ``rpt_valid``, ``rpt_ready``,
       ``rpt_data[0]`` to ``rpt_data[63]``, a gap of 10.08 um, then ``reg_req``, ``reg_ack``,
       ``reg_write``, ``reg_addr[0]`` to ``[15]``, ``reg_wdata[0]`` to ``[31]`` and ``reg_rdata[0]`` to
       ``[31]`` (149 pins).
   * - West
     - Metal3
     - 3.36 um
     - South to north, centred on the height of the band below the partition row: ``scan_en``,
       ``test_mode``, ``scan_in[0]`` to ``[15]`` and ``scan_out[0]`` to ``[15]`` (34 pins).
   * - North
     -
     -
     - None.

Pin shapes are 0.20 x 1.00 um on the south edge and 1.00 x 0.20 um on the east and west edges.
``make check-floorplan-rx`` checks the edge of every pin, the south-edge order and the east pins beside
the column. It passed in ``make signoff`` R5 and R7, on ``rx-eco-11``.

Signals inside the block use Metal2 to TopMetal1, so the chip must route nothing over the block on
Metal1 to TopMetal1. TopMetal2 over the block is reserved for the supply (below).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 14 30 36

   * - Clock port
     - Frequency
     - Source
     - Limit inside the block
   * - ``core_clk``
     - 133 MHz
     - Chip clock
     - Insertion 5.1 ns, skew 0.8 ns over both levels
   * - ``lane0_clk`` to ``lane3_clk``
     - 124.8 MHz
     - Converter, one per lane
     - Insertion 2.7 ns, skew 0.5 ns

The lane clocks must stay mesochronous with each other and need no phase relation to ``core_clk``.

``make clock-trees`` measures insertion and skew from the clock port to the flip-flops, with the
partitions' own trees included. For the lanes it gives only the worst of the four.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 14 20

   * - Clock
     - Insertion, slow
     - Insertion, fast
     - Skew, slow
     - Skew, fast
     - Run
   * - ``core_clk`` over both levels
     - 5.089 ns
     - 2.520 ns
     - 1.604 ns (miss)
     - 0.935 ns (miss)
     - ``rx-eco-11``
   * - ``core_clk`` inside one partition
     - 2.890 ns
     - 1.344 ns
     - 0.505 ns
     - 0.282 ns
     - ``ctx-route-7`` in ``rx-eco-11``
   * - ``lane0_clk`` to ``lane3_clk``, worst lane
     - 1.295 ns
     - 0.570 ns
     - 0.167 ns
     - 0.073 ns
     - ``rx-eco-11``

The core tree is deep because each partition's own tree sits below the top's root gates and trunk.
The registers behind the report link and the scan ports are therefore clocked well after the
``core_clk`` pin (their mean arrival is 3.99 ns at slow on ``rx-eco-11``). The block's Liberty views
carry this arrival in their arcs, so the chip times these ports with the views (Hand-off views).

Port budgets
------------

Every budget below counts from the mean clock arrival at the block's own port registers, as sign-off
measures it, except the lane inputs, which count from the lane clock at its pin. Inputs are timed with
an ``sg13g2_buf_4`` as driver and outputs with a load of 20 fF (``flow/topaz_rx/budgets.tcl``,
``constraints/topaz_rx.func.sdc`` and ``constraints/topaz_rx.shift.sdc``). The hand-off SDC files carry
the same budgets with the mean arrival written as a number.

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - Ports
     - Mode
     - Budget
     - Reference
   * - ``laneN_i``, ``laneN_q``, ``laneN_marker``, ``laneN_valid``
     - func
     - Input delay 0.4 ns min, 2.8 ns max
     - ``laneN_clk`` at its pin
   * - ``rpt_ready``
     - func
     - Input delay 0.0 ns min, 3.4 ns max
     - ``core_clk``, mean arrival
   * - ``rpt_valid``, ``rpt_data``
     - func
     - Output delay 0.0 ns min, 3.4 ns max
     - ``core_clk``, mean arrival
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - both
     - At most 15.0 ns to the first register, no hold check
     - None (asynchronous)
   * - ``reg_ack``, ``reg_rdata``
     - both
     - At most 7.5 ns from the register's clock pin, no hold check
     - None (asynchronous)
   * - ``core_rst_n``, ``laneN_rst_n``
     - func, shift
     - At most 7.5 ns (func) and 15.0 ns (shift) to every register, no hold check
     - None (asynchronous)
   * - ``scan_in``, ``scan_out``
     - func
     - Input and output delay 3.4 ns max, 0.0 ns min
     - ``core_clk``, mean arrival (every chain starts and ends on the core tree)
   * - ``scan_in``
     - shift
     - Input delay 1.0 ns min, 10.0 ns max
     - Test clock, mean arrival
   * - ``scan_out``
     - shift
     - Output delay 0.0 ns min, 10.0 ns max
     - Test clock, mean arrival
   * - Lane inputs, ``rpt_ready``, ``rpt_valid``, ``rpt_data``
     - shift
     - Not timed, since the tester holds the inputs and does not observe the outputs
     - None

The converter must launch each lane's data with its clock, so that the 0.4 to 2.8 ns window holds at
the pins. ``reg_write``, ``reg_addr`` and ``reg_wdata`` must be stable two core cycles (15.0 ns) before
``reg_req`` rises and stay until ``reg_ack`` rises. The host reads ``reg_rdata`` after its own
synchronizer has passed ``reg_ack``.

Resets
------

``core_rst_n`` and ``laneN_rst_n`` are asynchronous and active low. Each may be asserted and released at
any time and in any order, and each domain releases through its own two-flop synchronizer. Their
outcomes, which ``doc/interface.rst`` states in full, are in short:

* ``core_rst_n`` alone resets the whole core, the partitions, the registers and the write side of every
  lane buffer. The report link withdraws its word and the register port stops answering until the
  reset has passed the synchronizer.
* ``laneN_rst_n`` alone empties lane N and drops its samples. The core sees it as a stream break, so
  every running context ends with an abort report, and the lanes realign once it is released. The
  register port and the report link keep working.
* The register port has no reset of its own and follows ``core_rst_n``.

While ``test_mode`` is high every domain takes its reset straight from its port, so the chip's test
controller must hold all five resets inactive during shift.

Modes and test
--------------

In functional mode (``func``) ``scan_en`` and ``test_mode`` must be low. In shift mode (``shift``) both
are high, the test clock (25 MHz, 40 ns) drives all five clock ports, every clock gate is open and every
SRAM is disabled, and the tester holds the functional inputs. Every flip-flop is a scan flip-flop, and
the block has 16 chains on its own ports.

.. list-table::
   :header-rows: 1
   :widths: 18 36 22 24

   * - Chain
     - Flip-flops of
     - Length
     - Run
   * - 0 to 3
     - A core flip-flop, the flip-flops of lane 0 to 3 (``laneN_clk``), a lockup latch on the lane
       clock, and a core flip-flop
     - 251 each
     - ``rx-eco-11``
   * - 4 to 7
     - The top's other core flip-flops
     - 2,518 and 2,519
     - ``rx-eco-11``
   * - 8 to 15
     - ``u_ctx0`` to ``u_ctx3``, two each (the partition's chain 0 on the even one)
     - not measured
     -

``make scan-sim-rx`` flushed all 16 chains of the routed netlist of ``rx-eco-11`` in 5,182 cycles, which
puts the longest chain at 2,519 flip-flops. A full load therefore takes 2,519 shift cycles (101 us at
25 MHz), since no partition chain is longer. ``make scan-sim-ctx`` flushed both chains of the routed
partition in the same run.

Every chain starts and ends on a core-tree flip-flop, so the scan outputs change with the core tree's
arrival. The lockup latch behind each lane segment holds its last bit through the lane clock's high
phase, since the lane trees are about 3 ns earlier than the core tree.

The SRAMs have no test access. Their wrappers (``rtl/lib/sram_256x48.sv``, ``rtl/lib/sram_256x32.sv``)
tie every BIST pin of the kit's macro inactive (``A_BIST_EN`` and the other ``A_BIST_*`` inputs to 0),
tie ``A_DLY`` to 1 and the bit mask ``A_BM`` to all ones, and hold ``A_MEN`` low while ``test_mode`` is
high. The four 256x48 SRAMs of the top and the eight 256x32 SRAMs of the partitions are therefore not
tested by scan or by a memory test from the chip.

Power
-----

The block's supply pins are horizontal TopMetal2 straps, 5.0 um wide on a 60.0 um pitch, with VDD and
VSS alternating 30 um apart and each strap running the full width of the core (``flow/topaz_rx/pdn.tcl``).
Below them the block has vertical TopMetal1 straps over its band and channels, the partitions' own
TopMetal1 grids, Metal5 straps over the SRAMs and Metal1 rails.

TopMetal2 is the highest layer of the kit, so the chip grid cannot cross the straps on a layer above. It
must join them on TopMetal2 itself, with horizontal straps over the block's on the same pitch and
phase, with the same nets and at least the same width, so that they overlap along their length. The
straps end at the east and west core edges, 7.68 um inside the outline, so a grid that only reaches the
block's edge does not touch them. The chip must put no other TopMetal2 shape over the block.

The specification allows 1.5% of static IR drop per level and 3.0% over both levels, counted from the
block's TopMetal2 straps. The chip's own grid must deliver the supply at the straps with the remainder
of the chip's budget.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Figure
     - Value
     - Run
   * - Static IR drop, top (sign-off)
     - 0.124%
     - ``rx-eco-11``
   * - Static IR drop, partition (sign-off)
     - 0.105%
     - ``ctx-route-4``, the database of ``ctx-route-7``
   * - Static IR drop, top (own check, workload activity)
     - 0.31% VDD, 0.21% VSS
     - ``rx-eco-11``, ``make ir-current``
   * - Static IR drop over both levels (own check, workload activity)
     - 0.09% VDD, 0.08% VSS
     - ``rx-eco-11``, ``make ir-current``
   * - Static IR drop, partition (own check, workload activity)
     - 0.08% VDD, 0.06% VSS
     - ``ctx-route-7``, ``make ir-current``
   * - Current on the partition's Metal1 rails (workload activity)
     - 0.138 mA/um VDD, 0.134 mA/um VSS against the LEF's 1 mA/um, every via within its limit
     - ``ctx-route-7``, ``make ir-current``
   * - Power on the workload at typical (sign-off)
     - 318.8 mW, of which 234.4 mW in the macros (partitions and SRAMs)
     - ``rx-eco-11``
   * - Idle power against full load in standard cells (routed netlists)
     - 9.6% (31.150 of 324.568 mW), with 335.072 mW in all at full load
     - ``rx-eco-11``, ``make power-idle``

The drop over both levels adds the top's drop at the partition pins to the partition's own, so it can
be lower than the top's worst, which lies in the top's own logic. ``make ir-current`` also holds the
top's grid to the LEF's DC current limits, and it passed in ``make signoff`` R3.

Hand-off views
--------------

``make handoff`` rebuilds both levels (``finish-all``, with the partition's ECO round and the top's two)
and then writes the views with ``make handoff-views``, first for ``topaz_ctx`` and then for
``topaz_rx``. ``make handoff-views`` writes them again from the routed databases of a build folder
(``HANDOFF_BUILD``) and reruns no flow step. Every level gets these files in ``build/handoff/LEVEL/``:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``LEVEL.gds``
     - The routed layout with its macros.
   * - ``LEVEL.lef``
     - The abstract, with an obstruction over every layer that the block uses and, on every signal
       pin, the summed gate and diffusion antenna areas of the cell and macro pins on its net. The
       step fails when a signal pin is left without its areas.
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Functional timing model per corner, each written in an OpenROAD session of its own with that
       corner's SPEF, so that every view has its own corner's clock-to-output.
   * - ``LEVEL_shift_slow.lib``, ``LEVEL_shift_typ.lib``, ``LEVEL_shift_fast.lib``
     - Shift-mode timing model per corner, written in the same way.
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - The routed netlist without and with the VDD and VSS connections. Fill, decap and tap cells are
       left out and antenna diodes stay, since the SPEF holds their pins.
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - Sign-off's own extraction per corner, copied from ``build/signoff/LEVEL/parasitics``. Its net
       names are those of the netlists.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - The constraints of each mode as the tool read them, written back with every budget and mean
       arrival as a number and no driving-cell library, so that they read no other file and serve
       every corner. The step stops if a file still reads another.

The platform's extraction rules hold one nominal corner, so the SPEF of each corner is taken from
sign-off, and the views can be written only after sign-off has run in the same build folder. In
practice they come from the last two steps of ``make signoff``. The timing models have no port drivers.
Their delay arcs (clock to output, input to output) carry no OCV derate, so the chip applies its own to
them. Their setup and hold arcs carry the 5% derates of the block's constraints, late data and early
clock for setup and the reverse for hold, since a derate set at the chip does not reach a check arc
(``flow/lib/derated_model.tcl``, which also requires the search without derates to give the model's own
arcs). Each setup and hold arc is one value, taken at ideal input and clock slews. The models cover only
the paths to and from the pins, so a miss inside the block does not show in the chip's timing. The
partition's views that the top's flow, its ECO rounds and its sign-off read are written the same way,
each from the flow's SPEF with sign-off's capacitance factor of its corner (1.12 at slow, 0.88 at
fast).

``make handoff-readback`` checks the views of the top against flat timing of both levels (``make
flat-timing``). For each mode (func, shift) and corner (slow, fast) it reads, in OpenSTA, the top's
``topaz_rx.v``, its SPEF and its stand-alone SDC with the partition's view of that mode and corner in
place of the four copies, together with the standard-cell and SRAM Liberty of the corner that the flow
reads. It then compares the worst setup and hold slack across the partition boundary and the setup and
hold WNS with the flat figures, 16 figures in all. Each must lie within 0.1 ns of the flat figure. The
bounds without clock latency into the partitions (the resets) are listed and not compared, and a
figure that cannot be read fails the check. ``make handoff-readback-fault`` reads the slow corner
against the partition's fast view and passes only when the check fails on it.

On the views of ``rx-route-16`` and ``rx-route-17`` (R16 and R17, ``runs/rx-route-16.rst``,
``runs/rx-route-17.rst``) 15 of the 16 figures lie within 0.1 ns of flat timing; func setup across the
partition boundary at slow reads +0.300 ns on both. The shift setup across the boundary at slow reads
26.53 ns on the views against 26.29 ns flat: the path's input delay counts from the test clock's mean
arrival over the registers that a session sees, which flat timing takes with the partitions' registers
and the top on the views without them, 0.2 ns apart. Pin by pin on R16, the top on the views reads setup
at slow at most 0.081 ns above flat timing at the partition inputs and 0.133 ns at the outputs (at pins
with over 1.1 ns of slack), and hold at most 0.145 ns above it (at pins with over 0.9 ns of slack).

Known misses and weaknesses
---------------------------

From ``signoff/pending`` and the last sign-off runs:

* Setup slack at slow is -0.301 ns at 63 endpoints of the top after its two ECO rounds, and setup is
  met at typical and fast (``rx-eco-11``). The worst paths end on the scheduler's running-gate enables
  and in ``replica_sub``'s slot processors. Hold is met at every corner.
* Core skew over both levels misses its limit at slow and fast (Clocks). ``replica_sub``'s deep gated
  trees meet the partitions' earliest registers, and the ECO delays some late registers on purpose to
  mend setup. Insertion is within its limit.
* Flat timing over both levels reads hold -0.003 ns at fast in func and shift inside each partition
  copy (``u_derotator.read_sum_q``), where the partition alone reads +0.018 ns (``rx-eco-11``). The top
  drives the partition's clock pin harder than the partition's own constraints assume.
* The partition's Liberty views take each setup and hold arc at ideal input and clock slews, so the
  top timed on them reads a partition pin's setup at slow up to 0.081 ns above flat timing at the
  inputs and 0.133 ns at the outputs, and its hold up to 0.145 ns above, the last two at pins with over
  0.9 ns of slack (``rx-route-16``, Hand-off views).
* The kit's extra DRC rules are not run on the top (``[decks] extra_rules = false``).
* The SRAMs are untested from the chip (Modes and test).
* The rules of ``doc/interface.rst`` that no run covers are listed in ``doc/verification.rst``.
