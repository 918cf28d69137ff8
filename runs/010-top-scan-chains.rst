010: top scan chains
====================

The top's flip-flops are swapped for scan flip-flops after the pins are
placed, and stitched into nine chains after a first global placement, as in
the slice (``make iwc_top-scan``, stage ``3_scan``). All 33,667 ``DFFHQN`` take
their ``SDFH`` twin. Eight chains run on ``clk_core`` and one holds the 53
``clk_reg`` flip-flops. The slice is read as its routed views, which are older
than the slice RTL of this commit, so the top must be run again from its
floorplan once the slice is rebuilt.

Chains
------

Each core chain k takes the west or east half of the station beside slice k,
and one of eight columns of equal count in the south region. It runs through
its slice's two chains in series, with a ``DLLx1`` lockup latch on the top's
clock where it enters the slice.

===== ================================================ ===========
Chain Order                                            Flip-flops
===== ================================================ ===========
0-7   ``scan_in[k]``, lower half of south column k,    about 3,390
      station half k, ``scan_lockup_k``
      ``u_slice_k`` ``scan_in[0]`` to ``scan_out[0]``, 7,283
      ``scan_in[1]`` to ``scan_out[1]``
      upper half of south column k, ``scan_out[k]``    about 810
8     ``scan_in[8]``, ``clk_reg`` flip-flops,          53
      ``scan_out[8]``
===== ================================================ ===========

"Ronaldsay-IWC specification", section "Scan", has each chain pass the top's
flip-flops and then the slice. That order failed at placement, and so did the
reverse:

.. code-block:: text

   scan_out[7]   u_slice_7/scan_out   output_delay   -240.7 ps
   u_slice_7/scan_in[0]   scan_in     setup          -142.9 ps

The functional constraints give the scan ports 588 ps of input and output
delay. From pair 3 the way to the west edge is about 1,000 um, which takes
about 600 ps in fifteen buffers, on top of the slice's clock-to-output or its
path from the pin to its first flop. Chains that start and end in the south
region, next to the scan pins, leave the long hops between flip-flops, with
the whole period. That section needs the new order.

A first try rebuilt the flops outside the station groups, so global placement
put every station flop into the south region (HPWL 60 million um). The swap
now keeps each flop in its group.

Results
-------

============================================ ============ ============
Figure                                       Run 007      Scan
============================================ ============ ============
placed WNS at SS, ideal clocks (ns)          +0.083       +0.093
placed TNS at SS (ns)                        0.0          0.0
placed hold at FF, ideal clocks (ns)         -0.018       -0.005
cells after placement                        112,595      115,952
cell area after placement (um2)              17,702       20,428
============================================ ============ ============

No chain ends on a synchronizer's first stage. The chains are traced again in
the final layout (run 012).

Not done
--------

* The floorplan check does not trace the top's chains; the final stage does.
* No shift simulation of the chains.
