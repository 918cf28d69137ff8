002: first synthesis of the top
===============================

The top was synthesized flat at SS against its functional constraints, with
the eight slices as black boxes, so its counts hold the top's own logic only.

.. code-block:: text

   Note: [FLOW-040] 88113 cells, 33612 of them registers, area 15430.8; the
   clock of 1176 ps is met with 1 ps to spare, by an estimate of the layout

Counts by unit
--------------

================= ====== ====== ========== =========
Unit              Cells  Flops  Area (um2) SLVT (%)
================= ====== ====== ========== =========
(top)              2,967      0      151.3       0.4
``u_feedback``       269     87       46.6       0.0
``u_flush``          111     33       16.3       0.0
``u_port_in0``     1,162  1,131      335.1       0.0
``u_port_in1``     1,163  1,131      335.1       0.1
``u_queue_llc``   10,327  4,555    2,008.2       0.2
``u_queue_mem``   10,675  4,467    2,001.5       0.2
``u_reg_core``       780    176      105.1       1.2
``u_reg_port``       153     51       24.9       0.0
``u_scheduler``      852    136      104.9       2.3
``u_station_0``   14,310  5,169    2,446.7       0.3
``u_station_1``   14,308  5,169    2,446.7       0.3
``u_station_2``   14,308  5,169    2,446.6       0.3
``u_station_3``   14,306  5,169    2,446.4       0.3
``u_steering``     2,416  1,165      514.3       0.2
``u_sync_rst_*``       6      4        1.2       0.0
total             88,113 33,612   15,430.8       0.3
================= ====== ====== ========== =========

Against the estimate
--------------------

=========================== ================= ===========
Figure                      Estimate          Measured
=========================== ================= ===========
cells from synthesis        about 50,000      88,113
flops                       about 20,000      33,612
=========================== ================= ===========

The stations (three line buffers per slice, and the outbound gearboxes) and
the two output queues hold 84% of the cells. The count is 1.7 times the
51,000 cells that the sign-off size check allows for the top (1.5 times the
specification's 34,000), so the top fails that check as written. The planned
size has to be corrected from this count, as the design review asks for the
top; nothing has been cut to meet it.
