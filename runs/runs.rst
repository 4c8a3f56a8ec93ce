Runs
====

Each row is one run of the flow that decided something. Slack is at SS in
func mode. Hold is at FF once the clock trees exist and at SS with ideal
clocks before. Area is the standard-cell area at the stage reached.

.. csv-table::
   :header: Date, Commit, Stage, WNS (ps), TNS (ns), Hold (ps), Overflow, DRC, Area (um2), Record

   2026-12-23, b136fb2, synthesis, , , , , , , W=5 cell count (2026-12-23-width)
   2026-12-23, e65e220, placement, -227.9, -266.5, -9.4, , , 14878, 2026-12-23-placed-trial
   2026-12-23, de56bad, placement, +25.7, 0, -6.8, , , 15839, 2026-12-23-placed-closed
   2026-12-23, 67fc2bf, routed and signed off, +12.9, 0, +8.4 (FF), 0, 0, , 2026-12-23-routed and 2026-12-23-signoff
   2026-12-23, cfe7c95, routed, +0.1, 0, +5.4 (FF), 0, 0, , 2026-12-23-routed-frozen
   2026-12-23, 6d3b41f, march test and idle power on the routed netlist, +0.1, 0, +5.4 (FF), 0, 0, , 2026-12-23-march-netlist
   2026-12-23, 086034b, routed with the macro grid, +10.8, 0, +9.3 (FF), 50 gcells over adjusted capacity, 0, , 2026-12-23-ir
   2026-12-23, b4996c5, hand-off views of the cfe7c95 layout, , , , , , , 2026-12-23-views
   2026-12-23, cf0ec65, function checks (bench, coverage, mutants), , , , , , , 2026-12-23-mutants
   2026-12-23, 8570946, make signoff from a clean checkout: SIGNOFF PASS, +19.7 (sign-off), 0, +8.3 (FF sign-off), 50 gcells over adjusted capacity, 0, 16807, 2026-12-24-release
   2026-12-24, 43db00a, make signoff --release from a clean checkout: SIGNOFF PASS, +19.7 (sign-off), 0, +8.3 (FF sign-off), 50 gcells over adjusted capacity, 0, 16807, 2026-12-24-release
   2026-12-24, a824fa9, release 1.1 layout with gated macro clocks: partial sign-off (power, slack, electrical, clocks) passed, +17.5 (sign-off), 0, +8.5 (FF sign-off), 21 gcells over adjusted capacity, 0, , 2026-12-24-gated-macro-clocks
   2026-12-24, 20bdff0, make signoff --release and make signoff from clean checkouts: crossings FAIL (a reset synchronizer's first stage ahead of the scan lockup latch); both stopped, +17.5 (sign-off), 0, +8.5 (FF sign-off), 21 gcells over adjusted capacity, 0, 17030, 2026-12-24-release-1.1
   2026-12-24, b365f62, routed with the scan fix: crossings passed, +6.8 (flow), 0, +6.5 (FF flow), , 0, , 2026-12-24-release-1.1
   2026-12-24, 9861516, make signoff --release from a clean checkout: SIGNOFF PASS (release 1.1), +20.7 (sign-off), 0, +7.5 (FF sign-off), 38 gcells over adjusted capacity, 0, 17024, 2026-12-24-release-1.1
   2026-12-24, ac0b385, RTL runs of the predicate bank rules (bench on RTL only), , , , , , , 2026-12-24-predicate-bank-rule
   2026-12-24, dd4e6fc, predicate rank ECO trial layouts on the 1.1 database, -462.6 to +14.1 (flow), 0, +9.4 (FF flow), , 0, , 2026-12-24-predicate-rank-eco
   2026-12-25, d2be2e2, ECO stage with four rounds on the extracted routes, +12.5 (flow), 0, +9.4 (FF flow), , 0, , 2026-12-24-predicate-rank-eco
   2026-12-25, d2be2e2, make signoff --record from a clean checkout: size and equiv ERROR (no patched netlist built) and power and ir ERROR (workload named as in 1.1); stopped, +12.5 (flow), 0, +9.4 (FF flow), , 0, , 2026-12-25-release-1.2
   2026-12-25, 0e2c4f3, make signoff --record from a clean checkout: lvs FAIL (an n-well with no tap in a gap that the ECO's repairs left); stopped, +12.5 (flow), 0, +9.4 (FF flow), , 0, , 2026-12-25-release-1.2
   2026-12-25, 45d99c7, make signoff --record from a clean checkout: SIGNOFF FAIL on equiv alone (four rank registers undecided), own checks passed, +21.4 (sign-off), 0, +7.5 (FF sign-off), , 0, 17108, 2026-12-25-release-1.2
   2026-12-25, 9cb10b8, rank choice built once: ECO trials -292.6 to -3.7 (flow); on the kept one sign-off slack and electrical passed and equiv proved every register, +14.4 (sign-off), 0, +7.5 (FF sign-off), , 0, , 2026-12-25-rank-choice-built-once
   2026-12-25, 9cb10b8, make signoff --release from a clean checkout: stopped after 16 groups passed (equiv among them) because the ECO stage's own report read -3.7 ps, -3.7 (flow), 0, +9.4 (FF flow), , 0, , 2026-12-25-release-1.2
   2026-12-25, 12698e8, ECO stage with the drivers of the cut nets swapped to SLVT after routing, +4.7 (flow), 0, +9.4 (FF flow), , 0, , 2026-12-25-rank-choice-built-once
   2026-12-25, 12698e8, make signoff --release from a clean checkout: SIGNOFF PASS (release 1.2), own checks passed, +20.4 (sign-off), 0, +7.5 (FF sign-off), , 0, 17111, 2026-12-25-release-1.2
   2026-12-25, 90cde1a, rank path trial A (merged RTL as patched; serial counts; RVT ends): routed, -1.0 (flow; rank path +12.4), 0, +5.2 (FF flow), 618 gcells over adjusted capacity, 0, , 2026-12-25-rank-path-trials
   2026-12-25, 90cde1a, rank path trial A2 (serial counts; SLVT ends): routed, +9.2 (flow; rank path +21.2), 0, +5.6 (FF flow), 691 gcells over adjusted capacity, 0, , 2026-12-25-rank-path-trials
   2026-12-25, 90cde1a, rank path trial B (balanced counts; SLVT ends), kept: routed, +12.3 (flow; rank path +26.3), 0, +6.3 (FF flow), 61 gcells over adjusted capacity, 0, , 2026-12-25-rank-path-trials
   2026-12-25, 90cde1a, rank path trial C (choice synthesized apart and joined; SLVT ends): routed, +13.3 (flow; rank path +20.0), 0, +6.6 (FF flow), 13 gcells over adjusted capacity, 0, , 2026-12-25-rank-path-trials
   2026-12-25, 4c5a1a2, spare cells on trial B's RTL: routed, +0.7 (flow; rank path +13.9), 0, +4.8 (FF flow), , 0, , 2026-12-25-spare-cells
   2026-12-25, 79d6a6a, Liberty views of every mode on a working layout: check-views passed, , , , , , , 2026-12-25-mode-views
   2026-12-25, 4c5a1a2, flow against sign-off on trial B: sign-off slack passed, +25.7 (sign-off; rank path +43.1), 0, +6.9 (FF sign-off), , , , 2026-12-25-extraction-gap
   2026-12-25, 7a230ed, spares with every free vector SLVT: routed, +25.5 (flow; rank path +25.5), 0, +7.5 (FF flow), 43 gcells over adjusted capacity, 0, , 2026-12-25-release-1.3
   2026-12-25, 44c7517, CI from a clean checkout: FAIL (rename unit bench built without the rank choice); layout half passed in 940 s, +25.5 (flow), 0, +7.5 (FF flow), , 0, , 2026-12-25-release-1.3
   2026-12-25, 2f735a6, CI from a clean checkout alone on the machine: PASS in 1111 s, +25.5 (flow), 0, +7.5 (FF flow), , 0, , 2026-12-25-release-1.3
   2026-12-25, 2f735a6, make signoff --release from a clean checkout: stopped at placement (the record check would compare with release 1.1's figures), , , , , , , 2026-12-25-release-1.3
   2026-12-25, e907cbc, make signoff --record from a clean checkout: SIGNOFF PASS (release 1.3 figures recorded), own checks passed, +34.6 (sign-off; rank path), 0, +4.8 (FF sign-off), 43 gcells over adjusted capacity, 0, 16928, 2026-12-25-release-1.3
   2026-12-25, 0991daf, make signoff --release from a clean checkout: SIGNOFF PASS (release 1.3), +34.6 (sign-off; rank path), 0, +4.8 (FF sign-off), 43 gcells over adjusted capacity, 0, 16928, 2026-12-25-release-1.3
   2026-12-25, 476c963, input port hold of the release 1.3 layout at FF (first list): 2 ports under the bar of +10 ps and 20 under the ECO's target against 78 usable spare stages, +34.6 (own extraction and OpenSTA; equal to sign-off), 0, +4.8 (FF own; equal to sign-off), , , 16928, 2026-12-25-first-list
   2026-12-25, 476c963, flow against sign-off on the worst hold of the release 1.3 layout (four combinations of timer and parasitics), , , +7.5 (flow) against +4.8 (sign-off), , , , 2026-12-25-hold-gap
   2026-12-25, 27f32b0, hold ECO on the spare cells: 28 gates before 20 registers, 58 nets routed with every other net held; sign-off slack and frozen passed, +34.6 (sign-off), 0, +9.1 (FF sign-off; ports +12.86), , 0, 16928, 2026-12-25-release-1.4
   2026-12-25, 25ab151, CI from a clean checkout alone on the machine: PASS in 1083 s with the hold ECO stage, its checks and the routed proof, +34.6 (stage's own timing), 0, +9.1 (FF stage's own; ports +12.86), , 0, , 2026-12-25-release-1.4
   2026-12-25, ecdcf9b, make signoff --record from a clean checkout: SIGNOFF PASS hylia_drn_eco (release 1.4 figures recorded), own checks passed, +34.6 (sign-off; rank path), 0, +9.1 (FF sign-off; ports +12.86), , 0, 16928, 2026-12-25-release-1.4
   2026-12-25, 986f30f, make signoff --release from a clean checkout: SIGNOFF PASS hylia_drn_eco (release 1.4), own checks passed, +34.6 (sign-off; rank path), 0, +9.1 (FF sign-off; ports +12.86), , 0, 16928, 2026-12-25-release-1.4
   2026-12-26, 58222b9, mended RTL with the flow's early input arrival: routed; input hold +17.50 ps at FF; check-views FAIL (scan_in[10] 6.5 ps off in the SS views), +27.6 (flow), 0, +7.8 (FF flow; ports +17.50), 10 gcells over adjusted capacity, 0, , 2026-12-26-release-1.5
   2026-12-26, 58222b9, make signoff --record from a clean checkout: SIGNOFF PASS (28 passed), own checks failed on check-views alone; not kept, +31.5 (sign-off), 0, +6.8 (FF sign-off), 10 gcells over adjusted capacity, 0, 17178, 2026-12-26-release-1.5
   2026-12-26, a77e769, trial with scan_in left out of the early arrival: check-views FAIL (scan_in[10] 6.0 ps off); not kept, +23.1 (flow), 0, +9.2 (FF flow), , 0, , 2026-12-26-release-1.5
   2026-12-26, 8e4f3a0, port buffers fixed beside their pins: routed; check-port-hold and check-views passed, +26.7 (flow; +35.0 own extraction), 0, +8.0 (FF flow; +9.0 own; ports +17.24), 14 gcells over adjusted capacity, 0, , 2026-12-26-release-1.5
   2026-12-26, 8e4f3a0, CI from a clean checkout beside the record run: PASS in 1435 s, +26.7 (flow), 0, +8.0 (FF flow), 14 gcells over adjusted capacity, 0, , 2026-12-26-release-1.5
   2026-12-26, 14bdec7, make signoff --release (layout built from a clean checkout of 5948ec6; documents only changed): SIGNOFF PASS (release 1.6) and own checks passed, +35.0 (sign-off), 0, +9.0 (FF sign-off; ports +17.24), 14 gcells over adjusted capacity, 0, 17112, 2026-12-26-release-1.6
   2026-12-26, 206bf91, CI from a clean checkout alone on the machine: PASS in 1313 s, +26.7 (flow), 0, +8.0 (FF flow), 14 gcells over adjusted capacity, 0, , 2026-12-26-release-1.6
