.. ----------------------------------------------------------------------
.. 2026-12-21-scan-order.rst
.. Scan chains ordered by leaf clock net
.. ----------------------------------------------------------------------

=====================================
Run record: scan order on the tree
=====================================

Run 13 added 16,499 hold buffers at the clock tree stage, for 8,615
failing ends. A trace of its final netlist found 13,859 buffers on the
scan links alone, where 9,629 of the 22,670 scan inputs sat behind one
buffer or more. The chains were stitched by location after global
placement, before the tree existed, so consecutive cells of a chain
often hang on different leaf buffers. Each such link is a direct QN to
SI connection that carries the skew between its two leaves, up to
65 ps at SS in run 13, and hold repair pads it with delay.

The clock tree stage now follows each chain from its scan input after
the tree is built, keeps the ``axi_clk`` part and the lockup latch as
they are, and links the ``clk`` part again leaf net by leaf net. The
leaf groups are visited east along the south half of the chain's band
and west along the north half, as before, and a synchronizer's two
stages stay together. Buffers and inverter pairs that placement had put
on the old links are removed. The chains keep their cells and lengths,
and the chain report is written again with the new ends:

::

    cts: scan links within one leaf net 19984 of 22607
    cts: 28 buffers and inverters without loads removed
    [INFO RSZ-0046] Found 2580 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7248 hold buffers.

The table compares the two runs after the ECO stage.

============================  ==========  ==========
Figure                        Run 13      Run 14
============================  ==========  ==========
Hold ends at the tree stage   8,615       2,580
Hold buffers added there      16,499      7,248
Buffers on scan links         13,859      3,200
Cells, routed                 110,617     101,399
Utilization                   67.9%       66.4%
SLVT share                    16.9%       17.8%
Setup WNS, SS (ps)            +10.1       +13.6
Hold WNS, FF (ps)             +2.8        +6.6
Router violations             0           0
============================  ==========  ==========

The scan shift simulation passes through all 16 chains of the run 14
netlist (4,114 bits, 0 wrong), and the equivalence proof of that
netlist against the RTL passes. The remaining 2,580 hold ends lie at
the links between leaf groups. Ordering the groups by their clock
arrival as well as their place was not tried.
