Placed timing at L = 4
======================

The first layout at L = 4 (commit c401594) closed timing at the clock tree and
at the finish, but only through repair in those stages. At placement it read
-69.2 ps of setup slack and -849.5 ps of TNS with placement seed 7. The worst
paths were the refill beat from the north port buffer into the decimation
adders in the south band, the fine pass control's window row into the refill
write-data select, and the SAD lane adder trees. These paths are long by
construction, so they were cut in the RTL rather than left to repair.

The RTL changes (commit 5b65f35) were these:

- The refill beat is registered before the decimation adders, and the four-pel
  sum is split over two stages.
- The window store reads and writes through address registers of their own.
- The read pointer of each write queue is one-hot.
- The SAD lane trees are one stage deeper, four stages in the fine lanes and
  three in the coarse lanes.
- The tie compares of the fine select are registered one stage early.
- ``result_free`` is selected between two registers.

.. list-table::
   :header-rows: 1

   * - Placement, seed 7
     - WNS (ps)
     - TNS (ps)
   * - Before, commit c401594
     - -69.2
     - -849.5
   * - After, commit 5b65f35
     - -27.6
     - -138.3

The worst endpoints after the change are in the fine select and the write
queue:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Path
     - Slack (ps)
   * - ``group[2].u_select.rate4[16]``
     - lambda times the rate bits
     - -27.6
   * - ``group[0].u_select.magnitude_below5``
     - vector magnitude compare
     - -23.8
   * - ``g_store[0].u_queue.read_select[23]``
     - write queue read select
     - -16.8

The stall registers have +75.7 ps.

Seed sweep. Only the placement seed was changed, on both commits:

.. list-table::
   :header-rows: 1

   * - Seed
     - WNS before (ps)
     - WNS after (ps)
   * - 7
     - -69
     - -28
   * - 3
     - -63
     - -26
   * - 11
     - -97
     - -12
   * - 19
     - -108
     - -82
   * - 23
     - -150
     - -87

The placement stage does no timing repair, so its figure swings with the seed,
and a single seed says little. The change improved every seed. At some seeds the
port-ready paths (``res_tready`` and ``rq_ready``) missed by up to -167 ps,
because the port skid registers had been placed about 150 um from their pins.
Those paths are not changed by the RTL fix and are left open in this record.
This record covers placement only, and the fixed RTL is not taken to the clock
tree, routing or sign-off here.
