Top global-route overflow
=========================

The top's global route left gcell edges over their adjusted capacity at the
mouth of the north channel, and detailed routing started anyway. Runs at
commit 1a838fa, top level only, from the floorplan to detailed routing with
the partition views of the RTL freeze.

Cause
-----

Three things met in the top rows of the spine next to the channel, read
from the congestion report, the nets through the marked edges and the
placement picture.

* The wires of the north ports (``ahb_*``, ``scan_*``) come down the
  channel and turned in the first gcell row below the partitions' edge,
  because the port buffers were legalized into the mouth.
* The same rows carry the north partitions' edge buses: ``u_corr0``'s
  ``out_*`` bus runs east across the mouth to the output merge below
  ``u_corr1``, and the shared ``bin_*`` and ``bist_*`` nets join the pins of
  both north partitions.
* The dump buffers' write registers sit beside the partitions' dump pins,
  700 um from their SRAM. The hold repair after global route put 506
  buffers on those nets (the SRAM's hold time on ``A_DIN`` is 0.32 to
  0.36 ns at the fast corner), most of them in that zone, and the
  incremental route around them left one edge over.

With the keep-outs alone the route still ended with edges over at the
mouth; with the port buffers moved too, and the incremental route at the
end::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks;
   all have free tracks.
   violation type: Horizontal congestion ... u_dump0.din\[6\]
   bbox = (1620.0000, 1447.2000) - (1627.2000, 1454.4000)

The first, whole global route of the run was already clean once the port
buffers had moved (``Total ... 0 / 0 / 0``).

Fix
---

* Soft placement blockages below the channel's mouth (100 um either side of
  the channel, 60 um deep) and along each dump buffer's pin edge (20 um
  deep, 60 um past its inner corner), so that global placement leaves the
  turning wires their tracks. Legalization may still use them.
* The north ports' buffers are placed below the mouth's keep-out, so the
  channel's wires pass the partitions' edge rows straight.
* After the repairs on global routes, the incremental route is followed by
  a whole global route, which spreads every net around the new buffers. The
  old route's congestion markers are removed first, since the router would
  otherwise write them again as the new route's.

The channels stay at 49.92 um and the partitions where they were.

.. list-table::
   :header-rows: 1

   * - Run
     - Edges over after global route
     - Setup at global route (ns)
     - Hold at global route (ns)
     - Router violations
   * - before (``runs/004``)
     - 5 edges, 5 tracks
     - not kept
     - not kept
     - 0
   * - keep-outs only
     - 1 edge, 1 track, at (1836, 1490) um
     - +0.858
     - +0.104
     - not routed
   * - port buffers moved, keep-out under the channel alone
     - 4 edges, 4 tracks, at x = 1620 um
     - +0.770
     - +0.101
     - not routed
   * - keep-outs and port buffers, incremental route last
     - 1 edge, 1 track
     - +0.844
     - +0.101
     - not routed
   * - keep-outs, port buffers and a whole route last
     - 0
     - +0.856
     - +0.024
     - 0 (route stage: setup +0.856, hold +0.090)

Hold at global route read 0.024 ns after the whole route, against 0.101 ns
after the incremental one, because the repair had been judged on the older
routes. The routed database reads +0.090 ns, so no further repair was added
here.

Not done: a clock arrival for the dump buffers' SRAMs earlier than their
write registers' would take most of those hold buffers away. It changes the
top's tree and was left for a later run.
