Channel fences and the channel budget
=====================================

T5 and T6 used the netlist of 00:47 (31,036 cells) and T7 the netlist of
01:26 (31,748 cells, the committed RTL).

The plan puts the partial way select, the byte parity and the BIST compare
of a channel's two macros into that channel, and the placer did not form
that logic there by itself. From T6 on the flow collects, from the capture
registers of a channel's two macros, every cell that combines two or more of
their signals, level by level, and fences those cells into the channel. The
fences took 237 and 253 cells in the data channels and 179 and 169 in the
tag channels in T7.

.. list-table::
   :header-rows: 1

   * - Channel
     - Budget (nets)
     - T5
     - T6
     - T7
   * - west data
     - 193
     - 233
     - 231
     - 267
   * - east data
     - 193
     - 258
     - 245
     - 265
   * - west tag
     - 134
     - 193
     - 139
     - 146
   * - east tag
     - 134
     - 186
     - 143
     - 129

The budget is 60% of a channel's Metal3 and Metal5 tracks after the layer
adjustments. The tag channels come near it, and the data channels stay
about 70 nets over. Most of what leaves a data channel is the 64 write-data
nets that its two macros share, the mask and address nets, the BIST nets and
the folded read data, so the rest needs a full two-way select of data and
parity inside the channel. This is open.

T7 placed at 53.07% starting utilization with a core of 2221.92 by
1387.26 um. The worst setup slack, +0.633 ns, is the test_mode reset bypass,
which only the flow's constraints time. The worst logic path is the L3 merge
(``u_load_pipe.l3_address[17]`` to ``u_load_pipe.rsp_rdata[3]``, +0.891 ns).
The global route closes with 157 tracks of overflow, 95 of them on Metal2,
at 111% in the north band beside the spine::

    Metal2   191346   69683   36.42%   0 /  2 /  95
    Metal3   347286  116176   33.45%   1 /  0 /  13
    Metal4   462430  126373   27.33%   0 /  2 /  40
    Metal5   750988  139389   18.56%   1 /  0 /   9

Not checked: hold before the clock tree, detailed routing, DRC, antennas and
IR drop.
