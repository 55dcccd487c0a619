Run 13: input hold without the chip's driver, the write queue's rule in the bench
================================================================================

The layout of run 11 held every input only through the 26 ps of the
``BUFx2_ASAP7_75t_R`` driver that the constraints put on each input.  With an
ideal input (no driver, zero transition, minimum input delay 0), the new own
check (``make port-hold``) failed on that layout at every corner:

.. code-block:: text

   port_hold: SS func ideal worst -9.10 ps at fh_tdata[24], 21 of 96 inputs under 0
   port_hold: TT func ideal worst -8.77 ps at fh_tdata[33], 21 of 96 inputs under 0
   port_hold: FF func ideal worst -6.63 ps at fh_tdata[4], 22 of 96 inputs under 0
   port_hold: FAIL, SS func ideal: 21 inputs miss hold

The shortest input paths run from the pin through the input buffer and one
gate into a skid register of the ingress, which the flow places at its pin
(``fh_tdata[4]`` to ``u_ingress.skid_data[4]``: 107 ps with the driver).  The
input delay counts from the early arrival of the reference register at the
mean of the tree (359 ps at SS), and the skid register is captured at its
late arrival (419 ps), so hold asks for 60 ps plus 10 ps of uncertainty and
the flop's hold time.  Two thirds of that gap is the 5% early and late
derate on 390 ps of insertion delay, and the rest is the skid register's
place on the tree.  Without the driver, the data comes 26 ps sooner and
misses.

Fix: the layout flow now times hold with an ideal input (``BWE_IDEAL_HOLD``
in the flow's settings).  The constraints then keep the driver for setup
(``set_driving_cell -max``) and give the data inputs a zero transition for
hold, while the clock pins keep the driver at both ends, so that the early and
late clock paths stay alike (with the clocks ideal for hold only, the
reference moved by 33 ps and the check read -42 ps).  Sign-off reads the
constraints without the switch.  The flow's repair after the tree added the
hold buffers on the input paths, and the ECO stage then had one end to mend.

The bench gained the check of the write queue's rule at the weight banks.
The bank model records each bank's chip and write enables and row at every
clock edge, and the testbench asserts in every cycle that at most two pairs
are written, never the pair that the beamformer reads in that cycle, and both
banks of a written pair in the same cycle at one row.  The collisions run
also holds one pair for eight cycles while lines stream in, so that lines of
three pairs become ready together.  The mutant that survived run 11
(``rtl/bwe_write_queue.v:156``) now fails the collisions run, and the design
passes every run:

.. code-block:: text

   ERROR at 17200.500 ns: 3 bank pairs written in one cycle
   ERROR at 17932.500 ns: 3 bank pairs written in one cycle
   24,all,caught,test=collisions,"rtl/bwe_write_queue.v:156: 'eligible_older[1] & eligible_older[2]' inverted, ..."

A first version reached the bank pins from the testbench with ``bind`` and
failed sign-off's design check (the bench may not reach inside the design),
so the probe moved into the bank model.

The whole sign-off then ran on the new layout at commit 8b047be with
``--record`` (``make signoff``, 8 jobs, 18 min 49 s with the own checks up to
their stop):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bwe: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks then stopped in the scan shift of the final netlist: the new
chain order shifted a read and a write of one word into a register-file
macro at one edge, and its model reports that as a collision.  Shift drives
the macro controls with shifted data, so the shift simulation now turns that
check off (``+sram_collisions_allowed``), and ``make own-checks`` passed on
the same layout (vt_share, port_distance, scan_shift, fourstate,
clock_report, IR maps, port hold, port hold self-test, IR pictures).

.. list-table:: Before (run 11 layout) and after (run 13)
   :header-rows: 1

   * - figure
     - before
     - after
   * - input hold, ideal input, SS / TT / FF
     - -9.10 / -8.77 / -6.63 ps
     - +32.74 / +18.49 / +13.66 ps
   * - input hold, with the driver, SS / TT / FF
     - +31.77 / +17.93 / +11.10 ps
     - +59.10 / +37.40 / +27.21 ps
   * - hand-off models' hold without a driver, SS / FF
     - -10.54 / -7.99 ps
     - +21.39 / +5.43 ps
   * - setup, func, SS
     - +69.0 ps
     - +28.3 ps
   * - worst hold, every mode and corner
     - +6.1 ps (FF)
     - +5.2 ps (FF)
   * - mutants
     - 96.7% (29 of 30)
     - 100%
   * - placed cells, cell area
     - 41,469, 6,492 um2
     - 40,796, 6,429 um2
   * - SLVT share of the final netlist
     - 9.47%
     - 6.16%
   * - power, static drop VDD / VSS
     - 47.3 mW, 1.40% / 1.57%
     - 47.2 mW, 1.36% / 1.44% (10.1 mV)
   * - die area (outline goal, at most 30,816 um2)
     - 30,815.4 um2
     - 30,815.4 um2

The setup margin fell from +69 to +28 ps on the same paths (the first radix-4
stage of the inverse DFT).  The flow is deterministic for given inputs, and
the changed hold timing moved the repairs after the tree and with them the
rest of the layout.  The margin still meets the clock, so no further run was
made for it.

Where the margin lies, from the sign-off reports of this run:

.. list-table::
   :header-rows: 1

   * - mode, check
     - start, end
     - slack
     - what limits it
   * - func, setup, SS
     - ``u_column_engine.u_idft.r0_data[32]`` to ``r1_imag[1][17]``
     - +28.3 ps
     - 17 carry levels of full adders and majority gates in one add of the
       first radix-4 stage, from a gated register
   * - func, hold, FF
     - ``u_column_engine.u_idft.r4_point[0][18]`` QN to ``r4_point[0][17]`` SI
     - +5.2 ps
     - a scan hop with no logic between two flops of one leaf, held to the
       flow's 5 ps hold margin
   * - shift, setup, SS
     - ``core_rst_n`` to ``u_regs.ids_accepted[30]``
     - +6.03 ns
     - the 3 ns input budget and the reset fan-out in a 10 ns period
   * - shift, hold, FF
     - as for func
     - +5.2 ps
     - as for func

.. list-table:: Worst port setup paths at SS, func, with the driver (make port-hold)
   :header-rows: 1

   * - interface
     - budget
     - slack
     - path
   * - ingress inputs
     - 900 ps
     - +784.4 ps
     - ``fh_tvalid`` to a FIFO entry's clock gate enable
   * - ``fh_tready``
     - 900 ps
     - +1288.1 ps
     - ``u_ingress.ready`` to ``fh_tready``
   * - beamformer requests
     - 450 ps
     - +121.7 ps
     - ``bf_req_addr[1]`` to ``u_weights.request_pair[1]``
   * - beamformer responses
     - 450 ps
     - +331.0 ps
     - ``u_weights.bf_rsp_valid`` to ``bf_rsp_valid``
   * - ``st_tready``
     - 550 ps
     - +114.5 ps
     - ``st_tready`` to ``u_regs.st_tvalid``
   * - status outputs
     - 550 ps
     - +188.4 ps
     - ``u_regs.st_tvalid`` to ``st_tlast``
   * - scan inputs
     - 300 ps
     - +230.0 ps
     - ``scan_in[2]`` to ``u_column_engine.u_idft.input_phase[2]``
   * - scan outputs
     - 300 ps
     - +357.5 ps
     - ``u_column_engine.u_idft.r4_point[3][7]`` to ``scan_out[7]``

Power and drop are estimates on typical-only SRAM views.  Not run here: the
landing checks (``.ci/run``), which run 14 covers with the release build.
