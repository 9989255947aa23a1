Placement bring-up: memory reads, setup repair and channel congestion
=====================================================================

The runs S1 and S2 used a netlist made only to bring up the flow (the real
port list and the twelve macros, in the build folder, never committed). T1
to T4 used the trial netlist of 00:31 (36,989 cells). All ran on four
threads at the slow corner with ideal clocks.

Grid builder
------------

With the core's Metal5 straps in the middle of a row the grid builder
stopped::

    [WARNING PDN-0178] Remaining channel (20.1600, 22.4600) - (2142.7200, 30.4600) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Offsets from 0.5 to 1.3 um into the row failed, and 1.5 and 1.89 um passed.
The straps now lie 1.5 um into a row. Their DRC is not seen before routing.

Memory read paths (S1, S2)
--------------------------

On the first placement every read path failed by 0.46 to 0.66 ns, because
the placer put each capture register near its loads and left A_DOUT driving
up to 0.19 pF::

    6.993  ^ u_data0.u_macro/A_DOUT[27]
    7.930  ^ max_cap11419/X (sg13g2_buf_1)
    8.401  ^ data_cap[27]/D          slack -0.662

Every register that an A_DOUT pin drives alone is now fixed in the rows
beside that pin before global placement. The reads then met with 0.99 ns on
the data macros, 1.15 ns on the parity macros and 2.26 ns on the tag macros.

Setup repair (T1, T2)
---------------------

The stock flow repairs only slew and load after placement, and the long L3
paths ran on minimum-size cells across the north band (-10.5 ns). A setup
repair after detailed placement resized 20,587 cells and added 2,271
buffers, which brought the worst slack to +0.63 ns.

Channel congestion (T2 to T4)
-----------------------------

The trial global route of T2 overflowed by 1,924 tracks, 1,242 on Metal3::

    [INFO GRT-9011] Tightest area (820.8, 288.0) (849.6, 316.8) um: 107% of what detailed routing can fill

Tie cells of constant memory pins had been pushed out into the spine (45
nets across one channel mouth), and the placer filled the channels with L3
logic up to their partial blockage of 40%. Ties are now fixed beside their
pins, and the channel density is 20%.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Worst slack (ns)
     - Channel use, west data / east data / west tag / east tag
   * - T2
     - density 40%
     - 1,924
     - +0.629
     - 117 / 129 / 108 / 124%
   * - T3
     - ties fixed
     - 942
     - +0.714
     - 86 / 129 / 93 / 108%
   * - T4
     - density 20%
     - 44
     - +0.991
     - 78 / 98 / 82 / 99%

The router's macro placer also soft-blocks the halo of fixed macros, and
with 10 um it blocked both channels whole. Its halo is now zero, and the row
cut keeps the 10 um halo.
