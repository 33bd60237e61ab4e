r27 Capacitance of each net against extraction
==============================================

The target for capacitance asks every net over 50 um to lie within 10% of
OpenRCX extraction. ``make rc-correlation`` judged each layer's mean ratio
and the whole-net mean ratio instead, so a set of layer values that put every
net 30% high on one layer and 30% low on another could pass. The check now
fails unless every compared net is within 10%. This record holds the three
attempts to meet the target and why they miss.

The layout
----------

Run r27 was ``make signoff THREADS=8 RELEASE=1`` from a clean clone of
``5516919``, stopped after release 1.0's partition was built, since the RTL
repair that followed changed the partition again. Its routed partition
(``build/mer_part_base/10_detail_route.odb`` and its extraction) is the
layout of the attempts. Under the new verdict::

    nets: 51.7% of 5995 nets within 10%, 2896 outside, whole-net mean ratio 0.993, spread 0.146 (0.47 to 1.69), judged on every net: FAIL
    layer Metal2: mean ratio 0.997, spread 0.127, 57.5% of 4457 parts within 10% (reported)
    layer Metal3: mean ratio 0.997, spread 0.187, 40.2% of 5347 parts within 10% (reported)
    layer Metal4: mean ratio 0.986, spread 0.229, 25.8% of 2126 parts within 10% (reported)
    layer Metal5: mean ratio 1.027, spread 0.286, 16.2% of 796 parts within 10% (reported)

The mean ratios are within 2.7% of one on every layer, and half the nets lie
outside 10%. The nets furthest apart are a waveform memory output,
``u_channel0/u_capture/memory_rdata[11]`` at 0.465 (67.8 fF extracted over
240 um), and short nets at 1.55 to 1.69, such as ``scan_mode`` (9.3 fF over
91 um).

Cause
-----

The ratio of each net follows its share of coupling capacitance in the slow
SPEF, with a correlation of -0.86 over the 5,995 nets (``make rc-net-fit
BLOCK=mer_part BUILD_DIR=build/mer_part_base``):

================== ======= ============ ===========
coupling share     nets    mean ratio   within 10%
================== ======= ============ ===========
below 0.3          2,464   1.116        48.5%
0.3 to 0.5         3,024   0.927        61.8%
0.5 to 0.6         423     0.804        8.0%
0.6 and above      84      0.72         0.0%
================== ======= ============ ===========

Nets with half their capacitance in coupling extract about 40% more per um
than nets with less than 0.3 of it, and the estimate takes one value per
layer. The net's length does not decide it: of the 782 nets of 200 um or more, 51.4%
lie within 10%.

Attempts
--------

1. Per-layer values fit to the nets. ``tests/correlation/net_fit.py`` starts
   from the least-squares fit of each net's relative error and searches each
   layer's value for the most nets within 10%. It reaches 53.8%, with Metal2
   to Metal5 at 0.161, 0.185, 0.134 and 0.118 fF/um. This bounds every set of
   per-layer values on this layout, so no change of the set-up's values can
   meet the target.
2. A term per via and per pin beside the layer values, fit the same way.
   OpenROAD's estimate has no such term, and the fit shows that it would not
   help: 54.3%.
3. The layout with less coupling. ``make rc-route-attempt
   ROUTE_ATTEMPT=density`` routed the clock-tree stage globally and in detail
   with a third of each layer's free tracks held back as well (Metal2 0.767,
   Metal3 0.667, Metal4 and Metal5 0.433), with 0 violations. The wires moved
   to Metal4 and Metal5, and 47.6% of 5,936 nets lie within 10% on the flow's
   values, 52.6% with values fit to this layout.

A detailed route with every signal net one free track from its neighbours
(``ROUTE_ATTEMPT=spacing``), which would give each wire the same
surroundings, was stopped: a new global route with the rule stopped on an
edge usage that wrapped below zero (GRT-0228), and the detailed router within
the old guides had done 10% of its first pass after 19 minutes at four
threads, against 90 seconds for the whole route of the stage.

============================================== ============== ===============
layout and estimate                            nets within    best per-layer
                                               10%            fit
============================================== ============== ===============
flow's layout, flow's values                   51.7%          53.8%
flow's layout, with via and pin terms          --             54.3%
a third of the free tracks held back           47.6%          52.6%
============================================== ============== ===============

What stands
-----------

The target is missed after three attempts and stands in ``signoff/pending``
for each level that judges it. The path-delay half of the target is
unchanged: all 200 paths of this partition lie within 5% (mean ratio 0.976).
The spacing trial did not finish, so it says nothing of what a uniform
spacing would give. No estimate that depends on each net's neighbours was
tried, since the flow's estimator cannot take one.
