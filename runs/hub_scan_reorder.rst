Hub scan chains stitched again by clock leaf
============================================

The hub's earlier detailed route ended its first pass on 24,875 markers, against 9,551 in the
slice, and grew from 52.0% placed to 61.5% at global routing (*Routed slice and hub*). Most of
that growth was hold buffers on scan links. This record gives the cause, the change and the
figures before and after. All runs are on the hub, variant ``base`` placement at four threads,
from one build; the clock tree stage ran at two threads in the trial variants and at eight in
``base``. The tree, the hold repair and every other stage setting are the same in all three.

Cause
-----

The chains are stitched by location after global placement, before the clock tree exists. A
link is a QN pin wired to the next flop's SI pin with nothing between. Where both flops hang on
one clock leaf net they see the same clock edge, and a link between them meets hold with the
flop's own clock-to-Q. Where they hang on two leaves, a few picoseconds of skew between the
leaves plus the 10 ps hold uncertainty leave it short, and the repair pads it.

``make scan-links`` (``scripts/report_scan_links.tcl``) walks each SI pin back through any
buffers to the flop that drives it and compares their clock nets. On the tree built over the
chains by location (variant ``loc15``, ``SCAN_RESTITCH=0``, hold margin 15 ps):

.. code-block:: text

   scan links: 12735, 6345 join two clock leaf nets; 4993 carry buffers, 4015 of them across leaves

Half the links crossed a leaf, and four in five of the padded links were those.

Change
------

``flow/common/scan_restitch.tcl`` runs inside the clock tree stage, after the tree and before the
repair, where the partition sets ``SCAN_RESTITCH=1`` (the hub only). It stitches the chains again
with ``scan_stitch.tcl``, which keeps the flops of one clock net together and orders the groups
by their centres, on the same ports and with the same chain count, then takes out the buffers
that the old links left without loads:

.. code-block:: text

   [INFO FLW-0117] 1386 clock leaf nets before stitching again
   [INFO FLW-0115] 1386 clock gate groups kept together in the chains
   [INFO FLW-0113] stitched 12783 scan flops into 48 chains of at most 267
   [INFO FLW-0118] removed 73 buffers left without loads
   [INFO FLW-0119] 1423 of 12735 scan links join two clock leaf nets

With the chains by leaf, no link inside a leaf needed padding at a 10 ps margin, so the hub's
hold margin was lowered from 15 to 10 ps. The slice keeps its chains by location and the 15 ps
margin: it was not rerun with the change.

Figures
-------

Hold repair after the tree (``RSZ-0046`` endpoints below the margin, ``RSZ-0032`` buffers
inserted), the clock tree stage's own log of each variant:

.. list-table::
   :header-rows: 1

   * - variant
     - chains
     - hold margin
     - links across leaves
     - endpoints below margin
     - hold buffers
     - setup WNS after repair (ps)
     - hold WNS after repair (ps)
   * - ``loc15``
     - by location
     - 15 ps
     - 6,345
     - 7,895
     - 5,148
     - -1.8
     - +11.0
   * - ``leaf15``
     - by leaf
     - 15 ps
     - 1,423
     - 5,346
     - 2,516
     - +0.7
     - +11.3
   * - ``base``
     - by leaf
     - 10 ps
     - 1,423
     - 3,257
     - 674
     - +0.7
     - +6.1

On ``leaf15``, 2,419 links carry buffers, and 1,229 of them join two flops on one leaf: at a
15 ps margin the repair still pads links that a 10 ps margin leaves alone. ``loc15`` repeats the
earlier hub run exactly (7,895 endpoints and 5,148 buffers, as in *Routed
slice and hub*). On ``base``, 969 links carry buffers, every one of them across two leaves.

``base`` went on to the final database at eight threads. At global routing the repair added 201
hold buffers on 549 endpoints, against 7,376 hold buffers in the earlier global-routed hub; the
design area was 8,869 um2 at 59% utilization (61.5% before), wirelength 491,275 um (507,600 um
before), no overflow, setup slack +0.9 ps in the flow's view. The detailed route took 4 hours
0 minutes at eight threads and ended with no markers and no antenna violations:

.. code-block:: text

   first pass      23,697 markers
   passes 2 to 7   4,195, 3,624, 192, 10, 2, 0
   wirelength      397,154 um, 561,254 vias

The first pass is about as dirty as before (24,875): the markers come from the hub's pin density
rather than the hold buffers, and the router's later passes cleared them. The hub's final figures
and its sign-off are in *Hub and top on the final views*.
