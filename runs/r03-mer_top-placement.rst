r03 Top placed on the partitions' views
=======================================

The top was placed with the four partitions as hard macros, read through
the abstract and the three timing views written from run r02's placed
partition (``make place BLOCK=mer_top THREADS=4``). Its slack therefore
rests on an unrouted partition and is an estimate.

The first attempt stopped at global placement: ``check_setup`` found 12
unconstrained endpoints, the top's link registers of report bits 61:59.
A partition drives those bits constant, so its timing model has no arc to
them. The top now registers only the bits that a partition can change,
and the second attempt placed.

.. image:: r03-mer_top-placement.png
   :width: 600

Worst endpoints of ``core_clk``::

    u_merge/write_data[7]     6.909  7.015  -0.106
    u_merge/write_data[33]    6.909  6.979  -0.070
    u_stream/spare1[34]       6.932  6.950  -0.017

========================== =========== ===========
figure                     attempt 1   attempt 2
========================== =========== ===========
stage reached              global      detailed
unconstrained endpoints    12          0
WNS, TNS                   (none)      -0.106 ns, -0.200 ns
placed cells of the top    (none)      7,708
========================== =========== ===========

The die is 3,852.48 x 1,285.20 um. Its width follows from four partitions
and three 30 um channels, so the top's strip is about 350 um high where
its cells need about 180 um. Clock tree, routing and flat timing were not
run.
