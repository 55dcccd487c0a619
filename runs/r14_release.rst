Run 14: release 1.0 from a clean checkout
=========================================

``make release`` was run in a fresh clone of the release commit 4d92e1e (tag
``release-1.0``) with an empty ``build/`` and an empty home folder, with 8
sign-off jobs.  It synthesized the RTL, ran the layout flow to GDS and the
ECO stage, ran the whole sign-off with the release bars
(``signoff run --release``), the project's own checks and the hand-off views
with their check, in 25 min 26 s, and exited 0.  The clone's tree was clean
afterwards.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 137 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bwe: 31 passed; not applicable: antenna, rebuilt, levels
   vt_share: PASS, SLVT 6.16% of cells, limit 28.0%
   scan_shift: PASS, 20 chains, 8060 flops, 10 synchronizer pairs
   fourstate: PASS, no X on the control outputs from the reset release to 298.750 ns, 26 status beats and 4 responses checked
   port_hold: FF func ideal worst 13.66 ps at fh_tdata[27], 0 of 96 inputs under 0
   handoff_views: PASS

The report marks the run as a release run with nothing left out.  The record
check compared the run's main figures with ``signoff.csv`` from run 13 and
found all 20 within their bounds.  Every figure of the sign-off report equals
run 13's, and the layout picture and the IR pictures are byte-identical to
those that run 13 drew, so the committed pictures are this build's.  Only the
GDS differs in its bytes, by the time stamp of the merge.

The views' check passed on the views of this build:

.. code-block:: text

   PASS gds/signed_off: bwe.gds 6e99ecee0c628529, build/flow/results/asap7/bwe/eco/6_final.gds 6e99ecee0c628529
   PASS netlist/layout: 40808 instances, 288 ports and 45327 nets against build/flow/results/asap7/bwe/eco/6_final.def, the same; 60059 physical-only cells left out (...)
   PASS slack_ss: worst setup 23.37, hold 21.39 ps with the specification's driver; sign-off 28.30, 20.78 ps; 4.93 ps apart (at most 10.0)
   PASS slack_ff: worst setup 274.29, hold 5.43 ps with the specification's driver; sign-off 274.16, 5.20 ps; 0.23 ps apart (at most 10.0)

Written from the routed base instead (``HANDOFF_FINAL`` set to the base
results, in the working tree on the layout of run 13), the same check failed
on the GDS and the netlist, which lack the ECO's hold buffer:

.. code-block:: text

   FAIL gds/signed_off: bwe.gds 4c66992eb9c4b997, build/flow/results/asap7/bwe/eco/6_final.gds 1b3bcafc8c808bb1: not the signed-off layout
   FAIL netlist/layout: 40807 instances, 288 ports and 45326 nets against build/flow/results/asap7/bwe/eco/6_final.def; ... 3 differences, the first:
     instance hold11107: BUFx2_ASAP7_75t_R in the layout, absent in the netlist

Its slack comparison passed, because the one buffer moves neither corner's
worst path, so only the GDS and netlist comparisons tell the two databases
apart.

.. list-table:: Hand-off views of release 1.0 (MANIFEST.txt of this run)
   :header-rows: 1

   * - file
     - SHA-256
   * - ``bwe.gds``
     - ``6e99ecee0c628529803254e26e65d0ac777d2d41c3133fa54e896c079392b24d``
   * - ``bwe.lef``
     - ``1330dfa14b5987f19094272bb3230020ac0ff54a2288b938ac0ff53ad076d275``
   * - ``bwe_ss.lib``
     - ``9fd5fdf7233248f7f11dfbb2fef3469b950f27b934bcc6aba68265860f8de16e``
   * - ``bwe_ff.lib``
     - ``74f0f19bd318ec5b56bf9f7e501d12946c2e6566205e6d98efdb52c74dd81fb9``
   * - ``bwe_ss.spef``
     - ``582ff931e199e9cfbebb5a42980b9566c1272f32482d93d0b7e44d1e49319ed0``
   * - ``bwe_ff.spef``
     - ``b8ad76c776f8d99b93c2b058f68e1b5ce992783f472119168526071e60512ab1``
   * - ``bwe.v``
     - ``6363e80326f0e2a6108f2890b3c3fad9a2f9c163b4bfd3172f0c2e53964877d6``
   * - ``bwe.sdc``
     - ``acc166445ff4eb0b087ed47f7587bd6bb7d74798f805f11ecca954be6f772010``
   * - ``bwe_shift.sdc``
     - ``32a7c93b3f8f3444a6d23021c2d02c9d9ef1a82cbb1a4591b66cac9c5d5c5269``
   * - ``pin_order.txt``
     - ``47f2f983d85a0e3fc658c968bd539c48ff08e45c187fce70b7d35194c33d7c6f``
   * - ``bwe_pins.txt``
     - ``50b40c14d9182b44a642b0c491e4c1f6a0a7ffcef988b0ea562ab6c9ad4c0aaf``
   * - ``ir_vdd.png``
     - ``294932e372e82749cd66b82d0d92e6ca64e8910e0772af74f80769053ac07874``
   * - ``ir_vss.png``
     - ``0a66dd987c03c600abfcac25094c97b2f665466bd5bc25fea1de8cba822d32a0``

The GDS checksum holds for this build only, because the merge writes its
time stamp into the file.  Every other view was the same, byte for byte, in
the working tree's build of run 13.

The landing checks (``.ci/run``) ran in another fresh clone of the release
commit with an empty home folder and passed in 9 min 57 s (``make ci``
593 s), leaving the tree clean.  They include the IR pictures' self-test,
with the plotting package that ``.ci/run`` installs.
