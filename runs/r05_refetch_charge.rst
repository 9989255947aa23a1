Refetch charge and the second landing check
===========================================

The protocol models showed that a load waiting on a fill into a way with a
stuck tag bit can be refetched without end, when another lookup clears the
way before the load replays (review row 18). A testbench case of the
``parity`` run (commit b1e6c17) reproduced it on the RTL of that commit::

    cycle 36662: rsp id 0 0000000000000000 error
    cycle 36669: ar       id 0 0005dd00
    cycle 36693: r id 0 800000017382359e resp 0 last
    ERROR 305758.6 ns cycle 36693: load id 1 of 0005dd0b still waits after 3 fills of its line

Load 0 replayed first after every fill and took both parity events, and
load 1 needed fills of its own. With new loads joining each refetch, seven
loads took 14 fills. Commit 1d4d46b charges a parity clear to every load
waiting on the fill that wrote the way. Every case then answers within two
fills, and the joining cases in 7 fills for 7 and 8 loads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 92aef2b
     - Commit 978b587
   * - Registers
     - 6,503
     - 6,551
   * - Logic cells
     - 30,333
     - 30,179
   * - Starting utilization
     - 53.07%
     - 52.97%
   * - Core
     - 2221.92 by 1387.26 um
     - 2224.32 by 1391.04 um
   * - Placed cells, area
     - 38,573, 704,611 um2
     - 38,641, 708,951 um2
   * - Worst placed setup slack
     - +0.633 ns
     - +0.991 ns (memory read)
   * - Mutants, all modules / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20

The second ``bash .ci/run`` on a clean clone of commit 978b587 passed in 29
minutes on a loaded machine with the sign-off run on four cores. One of the
30 drawn mutants lay in the new logic, and the ``cases`` run caught it. The
trial global route was not repeated on this commit.
