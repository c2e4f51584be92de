Integration notes
=================

Topaz-RX is handed to chip integration as one hard block, ``topaz_rx``, with the four copies of the
partition ``topaz_ctx`` already inside it. It has one supply (VDD, VSS), five clocks and 249 signal pins.
These notes give what the chip must provide at the block's edge. Port meanings, registers and report
words are in ``doc/interface.rst``. Figures name the run that gave them (``runs/``).

The block is **not signed off**. Its known misses are listed at the end.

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

Pin shapes are 0.20 x 1.00 um on the south edge and 1.00 x 0.20 um on the east and west edges. The
routed top of ``rx-eco-3`` has exactly these 249 pins in this order.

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

Insertion from the clock port to the flip-flops, measured on the routed top of ``rx-eco-3`` by ``make
clock-trees-rx`` with the partitions' own trees included:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Clock
     - Insertion, slow
     - Insertion, fast
     - Skew, slow
     - Skew, fast
   * - ``core_clk``
     - 4.949 ns
     - 2.336 ns
     - 1.000 ns (miss)
     - 0.491 ns
   * - ``lane0_clk``
     - 1.137 ns
     - 0.499 ns
     - 0.103 ns
     - 0.049 ns
   * - ``lane1_clk``
     - 1.085 ns
     - 0.478 ns
     - 0.131 ns
     - 0.056 ns
   * - ``lane2_clk``
     - 1.135 ns
     - 0.500 ns
     - 0.180 ns
     - 0.070 ns
   * - ``lane3_clk``
     - 1.471 ns
     - 0.669 ns
     - 0.123 ns
     - 0.074 ns

The core tree is deep because the partitions' own insertion (2.1 to 2.8 ns at slow) sits below the
top's root gates. A chip register that talks to the report link therefore sees the block's registers
about 4 to 5 ns after its clock pin at slow, and the chip must time the link against that until the
block's Liberty view is delivered.

Port budgets
------------

Every budget below counts from the mean clock arrival at the block's own port registers, as sign-off
measures it, except the lane inputs, which count from the lane clock at its pin. Inputs are timed with
an ``sg13g2_buf_4`` as driver and outputs with a load of 20 fF (``flow/topaz_rx/budgets.tcl``,
``constraints/topaz_rx.func.sdc`` and ``constraints/topaz_rx.shift.sdc``).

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
     - Not timed: the tester holds the inputs and does not observe the outputs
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
   :widths: 18 30 16 36

   * - Chain
     - Flip-flops of
     - Length
     - Run
   * - 0 to 3
     - A core flip-flop, the 248 flip-flops of lane 0 to 3 (``laneN_clk``), a lockup latch on the
       lane clock, and a core flip-flop
     - 250 each
     - placed top of the current flow (``b-dft`` trial)
   * - 4 to 7
     - Top core logic
     - 2,371, 2,371, 2,371, 2,372
     - placed top of the current flow (``b-dft`` trial)
   * - 8 to 15
     - ``u_ctx0`` to ``u_ctx3``, two each (the partition's chain 0 on the even one)
     - 2,263 and 2,264
     - ``ctx-scan-1``

A full load therefore takes 2,372 shift cycles (95 us at 25 MHz). Every chain starts and ends on a
core-tree flip-flop, so all scan outputs change together with the core tree's arrival, about 4.1 ns at
slow. The lockup latch behind each lane segment holds its last bit through the lane clock's high phase,
since the lane trees are about 3 ns earlier than the core tree. ``make scan-sim-rx`` flushed all 16
chains of a placed top with this structure in 4,888 shift cycles; the routed top of ``rx-eco-3``, with the
earlier lane-only chains, flushed in 4,892.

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
must join them on TopMetal2 itself: its horizontal straps run over the block's, on the same pitch and
phase, with the same nets and at least the same width, so that they overlap along their length. The
straps end at the core edges, 20.16 um inside the outline, so a grid that only reaches the block's edge
does not touch them. The chip must put no other TopMetal2 shape over the block.

The specification allows 1.5% of static IR drop per level and 3.0% over both levels, counted from the
block's TopMetal2 straps. The chip's own grid must deliver the supply at the straps with the remainder
of the chip's budget.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - Static IR drop, top (sign-off, workload activity)
     - 0.14% VDD (1.67 mV), 0.10% VSS (1.22 mV)
     - ``rx-eco-3``
   * - Static IR drop, partition (sign-off, workload activity)
     - 0.078% (0.94 mV)
     - ``ctx-route-2``
   * - Static IR drop over both levels (own check, default activity)
     - 3.39% VDD against 3.0% (miss), of which the partition 3.29%
     - ``rx-route-1``, ``make ir-current-ctx``
   * - Power on the workload at typical
     - 318.0 mW, about 234 mW of it in the partitions and SRAMs
     - ``rx-eco-3``
   * - Idle power against full load (estimate, synthesized netlists)
     - 11.8% (10.761 of 90.916 mW)
     - ``make power-idle``

The own check uses the tool's default activity, about 2.5 times the workload's power, so its 3.39% is
the harsher figure.

Hand-off views
--------------

``make handoff`` rebuilds both levels (``finish-all``, with an ECO round at each level) and copies, for
each of ``topaz_ctx`` and ``topaz_rx``, into ``build/handoff/LEVEL/``:

* ``LEVEL.gds``, the routed layout with its macros,
* ``LEVEL.v``, the routed netlist without supply connections,
* ``LEVEL.spef``, the flow's own extraction with nominal rules,
* ``LEVEL.sdc``, the constraints as the flow last wrote them, and ``LEVEL.func.sdc`` and
  ``LEVEL.shift.sdc`` from ``constraints/``,
* for the partition only, its abstract ``topaz_ctx.lef`` and its Liberty views ``topaz_ctx_slow.lib``,
  ``topaz_ctx_typ.lib`` and ``topaz_ctx_fast.lib``.

Still to come for the top:

* a LEF abstract with antenna areas on its pins,
* a Liberty view per corner (slow, typical, fast), each written in a session of its own,
* a power-aware netlist with VDD and VSS,
* a SPEF per corner (sign-off extracts its own per corner, but ``make handoff`` does not copy them),
* a stand-alone SDC per mode. The committed SDCs read ``flow/topaz_rx/budgets.tcl`` and the sign-off
  command's ``sdc.tcl``, so they do not stand alone.

Note that the flow's netlist leaves out the antenna diodes that its SPEF holds, so a few nets of that
pair stay partly unannotated in a timing tool.

Known misses and weaknesses
---------------------------

From ``signoff/pending`` and the last sign-off runs:

* Setup at slow misses by 3.23 ns at 1,319 endpoints of the top, with the worst paths inside
  ``replica_sub``, and is met at typical and fast (``rx-eco-3``). The partition misses by 0.027 ns at five endpoints
  (``ctx-route-2``).
* Hold at fast misses by 0.017 ns at three scan data pins inside the top, and the shift output hold of
  ``scan_out[2]`` by 0.055 ns (typical) and 0.077 ns (fast) (``rx-eco-3``).
* 23 pins exceed the capacitance limit at slow (worst 657 fF against 600), and 44 clock pins reach
  197 ps of slew against 150 at typical (``rx-eco-3``).
* The core tree's skew over both levels is 1.000 ns at slow against 0.8 (``rx-eco-3``).
* In shift the port registers spread 3.18 ns around their mean at slow against 1.2, because one test
  clock drives both the shallow lane trees and the deep core tree.
* The partition's Metal1 rails carry up to 1.692 mA/um against the LEF's 1 mA/um, and the IR drop over
  both levels is 3.39% against 3.0% in the own check.
* The partition abstract has no antenna areas, and the antenna diodes at the partitions' edges were
  left out of the top, so nets across the partition edges are not antenna-checked by the router. The
  chip likewise cannot check its nets into the block until the top's LEF carries antenna areas.
* The kit's extra DRC rules are not run on the top.
* The SRAMs are untested from the chip (above).
* The testbench's own limits are in ``doc/verification.rst``: some rules of ``doc/interface.rst`` have
  no run (its last section lists them), the subtracted stream is compared within tolerances, and the
  twelve runs take 44.3 s against 40 s. The subtracted stream carries an inverted copy of a strong
  packet for about a symbol after its preamble ends (SR-5 in ``doc/design_review.rst``, open).
