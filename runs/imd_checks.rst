Scan shift and reset checks
===========================

The block has every flop scanned, in eight chains that ``flow/lib/scan.tcl``
stitches after placement from ``scan_in[i]`` to ``scan_out[i]``. Chain 0
holds the 160 ``fabric_clk`` flops first and passes to its ``core_clk`` flops
through one lockup latch. Every chain ends on a flop that no RAM output
reaches and that drives no RAM pin (see Chain ends after reset). Two of the project's own checks, in ``flow/checks.mk``, cover
what the sign-off command does not: a shift of a random pattern through every
chain of the placed netlist, and a four-state simulation of the synthesized
netlist in which no control output may be unknown after reset.

.. list-table::
   :header-rows: 1

   * - target
     - netlist
     - simulator and cell models
     - files
   * - ``scan-check``
     - stitched netlist written from ``build/flow/3_place.odb``
     - Verilator, cells from the kit's typical Liberty through Yosys
       ``read_liberty``, RAMs from the kit's Verilog with ``FUNCTIONAL``
     - ``scripts/scan_shift.tcl``, ``scripts/scan_shift.sv``
   * - ``reset-check``
     - ``build/flow/1_synth.v``
     - Icarus 13, the kit's ``sg13g2_stdcell.v`` and RAM Verilog with
       ``FUNCTIONAL``
     - ``scripts/reset_xcheck.sv``

``make -f flow/checks.mk checks`` runs both, and ``flow/checks.mk`` can be
included from the top Makefile. The results below are of that command at
commit f4a85c0, on the synthesized netlist and the placed database then in
``build/flow``. A check fails when its input is missing, when a tool stops
or runs past its time limit, and when the simulation prints no ``SCAN PASS``
or ``XCHECK PASS`` line. Everything is written to ``build/checks``.

Scan shift
----------

OpenROAD reads the placed database, writes the stitched netlist and counts the
flops of each chain by following the scan inputs from ``scan_in[i]``. The
counts must add up to every scan flop of the netlist. The testbench holds
``scan_mode`` and ``scan_en`` at 1 and both resets high, and runs both clocks
in phase at the 40 ns shift period. It shifts twice the longest chain of
random bits into every ``scan_in`` and compares each ``scan_out`` with the
bit shifted in exactly one chain length earlier. A chain that is one flop
longer or shorter fails on about half of its bits.

The lockup latch is open while ``fabric_clk`` is low, so with the clocks in
phase it adds no cycle and the length of chain 0 is its flop count.
``sg13g2_slgcp_1`` gets a model in the testbench, because its Liberty latch
is a statetable, which ``read_liberty`` skips. The Liberty models are used
instead of the kit's Verilog because their flops update by nonblocking
assignment. The kit's flops update through primitives without delay, and a
flop behind a root clock gate could then take its neighbour's new value.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - bits compared
     - wrong
   * - 0
     - 1,616 (160 fabric, 1,456 core)
     - 1,616
     - 0
   * - 1 to 6
     - 1,616 each
     - 1,616 each
     - 0
   * - 7
     - 1,612
     - 1,620
     - 0

The run with seed 1 passed, and the built simulator passed with seeds 2 and 3
as well. The whole target takes 65 to 75 s, almost all of it the Verilator
build.

.. code-block:: none

   +length0=1616 +length1=1616 +length2=1616 +length3=1616 +length4=1616 +length5=1616 +length6=1616 +length7=1612, 12924 scan flops
   chain 7: 1612 flops, 1620 bits compared, 0 wrong
   SCAN PASS 8 chains

Reset X check
-------------

Every input is held at a known value (``s_axis_tvalid`` low,
``m_axis_tready`` high, ``scan_mode``, ``scan_en`` and ``scan_in`` low), and
``core_clk`` at 7.407 ns and ``fabric_clk`` at 10 ns run from the start with
a 3.1 ns offset. The kit's primitives start every register and RAM output at
X. After two fabric cycles both resets are asserted together, each is held
for its minimum of 3 cycles of its own clock (Unalaska-IMD interface,
section Resets) and released on a falling edge. From the later release on,
``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser`` and
the eight ``scan_out`` bits are sampled on every falling edge of either clock
for 48 fabric cycles, and any X or Z fails the check.

The flop outputs of a run-time copy of the kit models in ``build/checks``
get 100 ps of delay, to keep a flop behind a clock gate from taking its
neighbour's new value in the same time step. Icarus prints a "sorry" for
each ``ifnone`` edge path of the kit's specify blocks. Those blocks are not
used, and the messages are kept in ``compile.log``.

.. code-block:: none

   after release: s_axis_tready 1, m_axis_tvalid 0, m_axis_tlast 1, m_axis_tuser 1, scan_out 00000000
   XCHECK PASS 111 samples of 12 control outputs known after reset

``scan_out`` is tied low in the synthesized netlist. The target takes about
10 s. The same testbench also passed on the stitched placed netlist
(``RESET_NETLIST=build/checks/scan/imd_scan.v``), where the last flop of each
chain drives ``scan_out``. It read ``10000000`` there, because chain 7 ends on
the second stage of the core reset synchronizer.

Chain ends after reset
----------------------

In functional mode each ``scan_out`` bit shows the last flop of its chain.
On route-03's final netlist the reset check found ``scan_out[5]`` and
``scan_out[6]`` unknown. Route-03's netlist was not kept, so the check was
repeated on the flow run of commit cbee844, which has the same RTL, at every
stage from the placed to the final database. Its chains 5 and 6 end on
``u_levels_field.read_data[47]`` and ``u_input_ram.read_data[3]``, and the
check fails in the same way on its placed and final netlists::

      63.1 ns: scan_out[6] is x
      73.1 ns: scan_out[5] is x
   scan_out[5] unknown in 108 of 111 samples
   scan_out[6] unknown in 110 of 111 samples
   XCHECK FAIL 2 control outputs unknown after reset

Every flop that is unknown at the end of the check's run was listed. On the
synthesized netlist and on the databases after placement, clock tree, global
route, detailed route, the closing stage and the final stage, they are the
same 224 flops: the ``read_data`` output registers of ``u_input_ram``,
``u_recon_ram``, ``u_levels_frame`` and ``u_levels_field``. Each loads
``A_DOUT`` on every edge of its clock. The input RAM's register is on the
ungated clock, and the other three are behind the output gate, which opens
after a core reset to send the restart packet (34 of 111 samples on the final
netlist). A RAM that has not been read since power-up gives an unknown
``A_DOUT`` in the kit's model, and an arbitrary one on silicon.

The unknown is data only. In every sample on the final netlist the enables
of all RAMs, ``datapath_enable``, ``output_enable`` and the forward
transform's ``in_valid`` are known, and the RAM and datapath enables are 0.
The datapath gate stays closed, and the clock leaf of
``u_forward_transform.row_even[29]`` has no edge after the release, so that
register holds its reset value of 0. The block is idle, and no datapath
register toggles. Route-03 recorded its chain 6 as ending on
``row_even[29]``, but this register is known on every netlist of this run, so
the unknown on route-03's ``scan_out[6]`` most likely came from a RAM output
register as here. Without route-03's database this was not confirmed.

``restitch_chain`` in ``flow/lib/scan.tcl`` now moves one flop of each chain
to its end. It takes the flop nearest the old end that no RAM output reaches
in functional mode, that drives no RAM pin, and that is not the first stage
of a synchronizer. The reach is traced forward from every ``A_DOUT`` through
logic and registers, with scan inputs left out, and it covers 9,988 of the
12,924 flops. A RAM input register is excluded because it sits at the RAM's
pin face, and the wire to ``scan_out`` would load the RAM pin's net.
Placement stops with an error when a chain has no such flop. With every flop
marked as reached, that error appears on chain 0.

.. list-table::
   :header-rows: 1

   * - chain
     - last flop before
     - last flop after
   * - 0
     - ``u_stream_out.memory_data[395]``
     - ``u_stream_out.memory_valid[1]``
   * - 1
     - ``u_stream_in.weights[19]``
     - unchanged
   * - 2
     - ``u_quantize.scaled_3[56]``
     - ``u_quantize.reciprocal_1[25]``
   * - 3
     - ``u_quantize.first_product_2[245]``
     - ``u_predict.repeat_pipe[28]``
   * - 4
     - ``u_predict.g_generator[0].left_line[53]``
     - ``u_predict.g_generator[0].run_select[5]``
   * - 5
     - ``u_levels_field.read_data[47]``
     - ``u_inverse_transform.sum_tag[7]``
   * - 6
     - ``u_input_ram.read_data[3]``
     - ``u_forward_transform.write_line[2]``
   * - 7
     - ``u_cost.picture_cost_field[36]``
     - ``u_cost.picture_valid``

The new order was tested on copies of that run's placed and final databases.
A script in ``build/`` traced the chains, stitched them again with the old
and with the new ``flow/lib/scan.tcl`` as the placement stage does, and
removed the buffers that were then left without loads. Nothing was placed
or routed again. The moves add 1,702 um to the 328,317 um of scan wire,
measured cell to cell.

.. list-table::
   :header-rows: 1

   * - check
     - database
     - old order
     - new order
   * - ``reset-check``
     - placed
     - fail, ``scan_out[5]`` and ``scan_out[6]`` unknown
     - pass, ``scan_out 00000000``
   * - ``reset-check``
     - final
     - fail, ``scan_out[5]`` and ``scan_out[6]`` unknown
     - pass, ``scan_out 00000000``
   * - ``scan-check``
     - placed and final
     - pass, 8 chains
     - pass, 8 chains of 1,612 to 1,616 flops
   * - floorplan and scan check
     - placed
     - pass
     - pass, chains, density (71.0%) and every other item

The whole flow with the new stitching has not been run, so repair, timing
and the scan shift timing after the clock tree are not measured for the new
chain ends.

Failing inputs
--------------

The altered netlists and testbench were copies in ``build/checks/bad``,
which are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - ``scan-check``
     - the scan input of ``u_neighbour.capture_right[49]`` left
       unconnected (``.SCD()``)
     - fails, chain 4 with 762 of 1,616 bits wrong, every other chain 0
   * - ``scan-check``
     - no placed database
     - fails, ``SCAN FAIL no placed database``
   * - ``reset-check``
     - ``RESET_B`` of ``u_stream_out.packet_open`` tied high
     - fails, ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser``
       unknown
   * - ``reset-check``
     - ``RESET_B`` of the ``m_axis_tuser`` register tied high
     - passes (see below)
   * - ``reset-check``
     - no netlist
     - fails, ``XCHECK FAIL no netlist``
   * - ``reset-check``
     - the testbench without the reset pulse
     - fails, four outputs unknown in every sample

.. code-block:: none

   chain 4 bit 2: scan_out 0, shifted in 1
   chain 4: 1616 flops, 1616 bits compared, 762 wrong
   SCAN FAIL 1 of 8 chains

     103.1 ns: m_axis_tvalid is x
     183.1 ns: m_axis_tlast is x
   m_axis_tvalid unknown in 101 of 111 samples
   XCHECK FAIL 3 control outputs unknown after reset

``packet_open`` holds its own value while no beat is taken, so its X lasts
past the release and reaches ``m_axis_tvalid`` through the abort beat once
the core's flush request arrives. The ``m_axis_tuser`` register has no such
loop. With ``fabric_clk`` running it loads a known value from the restart
logic during the reset, so a missing reset there is not visible at the ports
and the check passes.

Chain ends after reset
----------------------

On route-03's final netlist the reset check failed with ``scan_out[5]`` and
``scan_out[6]`` unknown. The stitching had ended those chains on RAM output
registers (``read_data`` of the level and input RAMs), which take ``A_DOUT``
on every edge of their clock. A RAM word that was never written is unknown
in the kit's model and arbitrary on silicon. No valid or enable signal was
unknown, and the datapath stayed gated, so the unknown is data only. The
stitching now ends each chain on the flop nearest its old end that no RAM
output reaches in functional mode. On copies of route-04's placed and final
databases the check failed with the old order (``XCHECK FAIL 2 control
outputs unknown after reset``) and passed with the new one (``XCHECK PASS
111 samples of 12 control outputs known after reset``). The scan shift check
passed on both orders.

CI ran the reset check on the synthesized netlist only, which has no chains,
so it could not see this. CI now also runs it on the stitched netlist that
the scan check writes from the placed database. On route-05's placement it
passes (``scan_out 10000001`` after release).

Not covered
-----------

- The scan check covers only the shift path. Capture with ``scan_en`` low and
  test patterns are not simulated. With ``scan_en`` constant at 1 the
  functional inputs of the flops are never selected, so the run tests the
  scan connections, the scan enable buffers, the clock gates' test enable and
  the lockup latch, and none of the functional paths.
- Both simulations have no timing. Shift timing at 25 MHz belongs to the
  shift constraints, and the placed database has ideal clocks. The scan check
  must be run again on the database after the clock tree and routing
  (``SCAN_ODB``).
- The reset check asserts both resets together, once, from an all-X start,
  with no traffic. Each reset alone and resets in mid-traffic are cases of
  the top-level testbench and are not run here.
- ``m_axis_tdata`` is not checked, and RAM outputs stay X until their first
  read.
- A register that is loaded from known logic while its reset is held is not
  seen by the reset check when its own reset is missing.
