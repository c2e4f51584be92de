# Setup repair on the globally placed design, ahead of legalization. The stock
# flow only repairs slew, capacitance and fanout here, which leaves weak gates
# on long nets across the partition.
repair_timing_helper -setup
