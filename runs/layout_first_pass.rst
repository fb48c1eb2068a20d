First pass to GDS
=================

The placed design of the trial netlist was taken through the clock tree,
routing and GDS, and the whole sign-off was run on it. Five layout runs came
before the sign-off run; each row gives what it showed and what changed for
the next. Overflow is tracks over the router's adjusted capacity, and edges
with no free track left.

=====  =====================  =========  =====  =======================  ====  ========================================
Run    Stage reached          WNS (ns)   TNS    Overflow                 DRC   Change that followed
=====  =====================  =========  =====  =======================  ====  ========================================
1      global route, failed   n/a        n/a    13,806 (GRT-0116)        n/a   strip column gaps 19.2 to 57.6 um
2      GDS                    +0.98      0      8,952 / 0                198   notch pins 0.25 um inside the edge
3      GDS, partial sign-off  +0.968     0      similar                  0     tree from buffers only; 20% slew and
                                                                               capacitance margins
4, 5   GDS                    +1.11      0      9,280 / 0                0     root-gate query narrowed; ring region
                                                                               follows the ring clock
final  GDS and sign-off       +1.099     0      4,664 / 0                0     none
=====  =====================  =========  =====  =======================  ====  ========================================

Run 1 failed global routing. The tightest place (158% of capacity) was the
19.2 um gap between strip columns: 434 nets cross between strip rows 1 and 2,
and the three gaps gave about 144 tracks. The gaps were widened to 57.6 um
and closed to cells, and the logic column at the left end of the top bar
shrank from about 0.6 mm to 0.42 mm to make room.

Run 2 routed, and all 198 router markers were pins on the notch's edges,
which the router treats as an obstruction edge. Pins set 5 nm inside still
broke spacing; 0.25 um inside was clean.

Run 3's partial sign-off showed clock buffers with a fanout of 35, from the
stock tree step's copying of inverters, two capacitance misses and crossings
not yet listed. The tree is now built from buffers only, repair keeps 20% of
margin on slew and capacitance, and the crossings are listed.

The SRAM clock pins are taken off the net while the tree is built and then
driven by a copy of the leaf buffer of their capture registers, so a macro and
its capture register arrive within about 40 ps; before, the macro came about
0.7 ns early. Rooting the gates at the inner corner costs latency (2.5 to
2.7 ns against about 2.2 with gates at their units) and brings about 3,150
hold buffers, most of them on SRAM inputs.

Whole sign-off (``make signoff`` from a clean build, 28 minutes on four
threads, RTL of commit d9940c0):

.. code-block:: text

   SIGNOFF FAIL nuc (not signed off): 27 passed; failed: mutants, goals,
   faults, record; not applicable: frozen, rebuilt, levels
   setup_slack_ns 1.099   hold_slack_ns 0.053   drc_violations 0
   router_violations 0    ir_drop_pct 0.35      power_mw 33.4
   placed_cells 38964     cell_area_um2 709363

- mutants: the bench failed on the RTL as Yosys reads it; a part-select at
  a run-time offset in the update path's write-back word was read wrongly
  (fixed in commit 895dbaa).
- faults: the stuck-bit fault was looked for under a wrong item name; with
  ``bench:run/test=bist`` the fault check passes.
- goals: ``bench_frame_cycles`` is 49,436 against the two-lane goal of 25,000.
- record: ``runs/signoff.csv`` did not exist yet.

Not checked in that run: the kit's extra DRC rules (left out, as at a
release) and density.
