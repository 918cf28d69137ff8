001: first synthesis of the slice
=================================

The slice was synthesized flat at SS against the functional constraints, with
RVT, LVT and SLVT cells allowed, every register kept under its own name and
flops mapped to DFFHQN only, so that each has a scan twin. Units were kept
across their borders and regrouped afterwards, which gives the counts below
without changing the logic.

.. code-block:: text

   Note: [FLOW-040] 16874 cells, 7283 of them registers, area 9394.3; the clock
   of 1176 ps is met with 5 ps to spare, by an estimate of the layout

Counts by unit
--------------

Area is that of the library, macros included. The cells of ``(top)`` are the
configuration registers and the glue between the units.

============== ====== ====== ========== =========
Unit           Cells  Flops  Area (um2) SLVT (%)
============== ====== ====== ========== =========
(top)           1,851      5      157.3       3.2
``u_counter``     332     99      324.5       4.2
``u_datapath``  1,575      9    5,680.6       0.3
``u_drain``     6,185  3,672    1,370.8       0.2
``u_inq``       2,912  2,559      765.2       0.1
``u_seq``          59     19        9.3       0.0
``u_staging``   1,164    506      219.5       0.2
``u_tagpipe``   2,796    414      866.9       0.6
total          16,874  7,283    9,394.3       0.7
============== ====== ====== ========== =========

The drain buffer (six lines of 512 bits) and the input queue (four lines) hold
85% of the flops. SLVT is far below the specification's 32% because the clock
is met with RVT and LVT almost everywhere.

Against the estimate
--------------------

=========================== ================= ===========
Figure                      Estimate          Measured
=========================== ================= ===========
cells                       22,000            16,874
flops                       about 7,400       7,283
cell area, before scan      3,500 um2         3,121 um2
=========================== ================= ===========

The cell area is measured from the cells' LEF outlines, as placement sees it.
Swapping 7,283 flops to SDFH adds 0.0729 um2 each, 531 um2 in all, which
gives 3,652 um2 before growth. The outline is derived from this figure in
run 003.

Open points
-----------

* The synthesis warns (FLOW-064) that from power-up an unknown value from
  ``u_counter.last_sig`` reaches the enables of two tag macros where the RTL
  has a value. A reset on that register would remove it.
* The estimate of synthesis is not a layout. Timing is judged at placement,
  run 004.
