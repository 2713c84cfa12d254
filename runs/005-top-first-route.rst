Run 7: the top stops at global routing
======================================

The top was built from the floorplan to global routing at commit 8fdabf3, on the routed
partition's views of run 6. Its RTL was the working copy of that hour, in which the cancel
merge, the response router, the counters and the registers were still being changed, so the
figures belong to no commit. Placement ended at -66.7 ps. The clock tree fed the eight
partition clock pins at about 188 ps at SS and the top's registers at about 430 ps, which
balances them against the 244 ps of latency in the partition's timing view, and its repair
left +0.2 ps of setup and +0.8 ps of hold over SS and FF.

Global routing then ended with congestion, and the stage stopped there as it should. The
router counted 3,665 nets that must cross the edges of the partition row, against 2,129
tracks, and 24,740 gcell edges short of free tracks. The crowded gcells lie in the west
strip (``ctp_counters``, ``ctp_regs``) and in the east strip (``ctp_channel_out``,
``ctp_response_router``), over their whole height, with up to six times the usable tracks
asked for near the north end of the west strip. The strips hold about four fifths of the
top's cells in about a third of its free area, while the band stays nearly empty, and every
net between a strip and the partitions must cross the 28 um of the band, since the
partitions block M1 to M6 and M7 runs only north and south.

Three floorplans were tried in scratch copies of commits 8fdabf3 and 8a2666b, none committed.
Those copies had the committed RTL, not the working copy, so only their routing figures
compare with the first column:

================================  =============  ============  ================  ================
Figure                            As built       Band 48 um    Strips 45, 30 um  Both, band 36 um
================================  =============  ============  ================  ================
Die                               509 x 158 um   509 x 178 um  544 x 158 um      544 x 166 um
Setup at placement, SS            -66.7 ps       -88.5 ps      -103.3 ps         -67.6 ps
Setup after the tree              +0.2 ps        -93.0 ps      -82.4 ps          -92.3 ps
Nets across an edge / tracks      3,665 / 2,129  fit           1,187 / 1,080     122 / 114
Gcell edges short of free tracks  24,740         6,914         1,591             14,136
================================  =============  ============  ================  ================

The edge in the first column is that of the partition row, in the third that of the west
strip, and in the fourth the 4 um channel between ``u_port3`` and ``u_port4`` at the south
edge. A taller band lets the nets reach the partitions but leaves the strips crowded. Wider
strips take most of the congestion away but cost about 35 um of die width, and the west
strip's edge is still short of tracks. Both together moved the worst place to the south
edge, where the ``mac_data`` nets of the partitions run through buffers that the top's
repairs had put in the channels between partitions, since no other rows lie there. The same
nets and buffers fill the channels in the first column too.

Three different attempts have therefore missed, and none is an answer by itself. The top's
floorplan needs its strip sizes and band height derived again from the nets that cross
them, and its repairs must leave the nets from the die edge into the partitions unbuffered.
That changes the outline, so it goes back to review.

Not run: detailed routing, extraction and sign-off of the top, and flat timing of both
levels.
