Hand-off views written from the placement
=========================================

No routed database was at hand, so the view scripts were tried on the
placement of ``53c3a1b`` (``make place``, then ``make do-views
VIEW_INPUT=build/flow/results/3_place.odb
VIEWS_DIR=build/flow/views_place``). The placed database has no clock tree,
so the views there have ideal clocks and placement estimates. The LEF
abstract, both netlists, Liberty and SPEF at SS, TT and FF, the SDC of both
modes and the trunk list were all written.

The models had no derates
-------------------------

The first Liberty check, on the models as ``write_timing_model`` wrote them,
failed on every arc. A model written after ``unset_timing_derate`` came out
identical to one written with the derates, so the timer leaves them out.
The setup constraint of ``req_valid`` at SS shows it. The model gave
514.5 ps, which is the underated data path (486.2 ps) plus the library
setup time (28.3 ps), while the block's own timing with the derates needs
567.6 ps. The clock uncertainty is left out as well, which is what the chip
expects.

``flow/write_views.tcl`` now times each arc of the model again in the same
session, with the derates of the constraints, and writes those values. The
setup and hold constraints are replaced, and each clock-to-output table is
moved to the derated arrival at 4 fF with its slope scaled by the cell
derate (late at SS and TT, early at FF). The check then passed at all three
corners with no difference above 0.05 ps. ``make check-liberty-underated``
keeps the timer's own model and expects the check to refuse it, which it
does (SS, placement)::

    FAIL req_valid setup to clk: view 514.5 ps, timing 567.6 ps
    FAIL rsp_valid late clock-to-output from clk: view 136.7 ps, timing 139.4 ps
    liberty check: 0 passed, 8 failed
    underated model refused, as it must be

.. list-table:: Arcs at SS on the placement (ps)
   :header-rows: 1

   * - Arc
     - Timer's model
     - Model now
     - Block timing
   * - ``req_valid`` setup
     - 514.5
     - 567.6
     - 567.6
   * - ``req_valid`` hold
     - -124.4
     - -118.1
     - -118.1
   * - ``apb_psel`` setup
     - 267.3
     - 294.9
     - 294.9
   * - ``apb_psel`` hold
     - -70.4
     - -66.8
     - -66.8
   * - ``axi_rvalid`` setup
     - 319.2
     - 351.5
     - 351.5
   * - ``axi_rvalid`` hold
     - -97.3
     - -92.9
     - -92.9
   * - ``rsp_valid`` clock-to-output
     - 136.7
     - 139.4
     - 139.4
   * - ``axi_arvalid`` clock-to-output
     - 423.3
     - 454.9
     - 454.9

The hold constraints of the timer's model were 3.6 to 6.3 ps too easy, so a
chip timed with it would have missed hold at the block's inputs.

The abstract buried the supply pins
-----------------------------------

``write_abstract_lef -bloat_occupied_layers`` obstructs every occupied
layer over the whole block, M9 included, so the ``VDD`` and ``VSS`` pins
(30 straps each on M9) lay inside an obstruction. M9 holds nothing else,
so its obstruction is now taken out. The abstract then has the size
242.730 x 162.540 um, obstructions on M1 to M8, and its pins on their
edges: 308 ``req_*`` on the west and 264 ``rsp_*`` on the east on M4, 434
``axi_*`` on the south and 88 ``apb_*``, 34 ``scan_*``, the clocks and the
resets on the north on M5.

What was not checked
--------------------

The routed case was not run: extraction, propagated clocks, the reference
registers that the SDC view takes at all three corners, the clock tree path
arcs of the models, and a trunk list with wires. On the placement the trunk
list has no trunk net, since there is no tree. The time of a view session
on the routed database is not known; on the placement a corner took about
75 s.
