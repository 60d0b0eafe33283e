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

Setup repair at placement
-------------------------

At the bad seeds the worst placed paths were not long logic but weak drivers.
At seed 23 the fine select's ``magnitude_below5`` (-87.1 ps) went through a
BUFx3 that the slew repair had put on a net of 25 loads (157 ps of slew, 117 ps
of delay), and the result port register's enables behind ``res_tready`` missed
by -80 ps. At seed 19 the worst path (-81.9 ps) ran from ``stall_pass`` to the
read bank address of the third window store, through an INVx1 and an AND3x1
with 146 and 160 ps of slew. The slew repair meets only the slew and load
limits, so such cells stay small until the tree stage's setup repair sizes them
and changes their threshold. That stage found 108 failing endpoints at seed 7
and 199 at seed 23, and resized about 13,100 cells each time, 9,500 to 9,900
of them to another threshold.

Setup repair now runs at placement, after the slew repair and before detailed
placement (commit 5ae72dc). It resized 19,013 cells at seed 7, 15,050 of them
to another threshold. The tree stage then found 15 failing endpoints at seed 7
and 13 at seed 23, and resized 68 and 52 cells.

The table gives the flow's own slack at SS (setup) and FF (hold) in ps. Only the
placement seed was changed (``PLACE_SEED``), on the files of commit ced7e5b
before and 5ae72dc after, each run through the ECO stage at four threads. Seeds
19 and 23 were the two worst of the sweep above. The flow keeps seed 7.

.. list-table::
   :header-rows: 1

   * - Seed
     - Placed WNS before
     - Placed WNS after
     - Placed TNS before
     - Placed TNS after
     - Final WNS before
     - Final WNS after
     - Final hold before
     - Final hold after
   * - 7
     - -27.6
     - +8.2
     - -138.3
     - 0
     - +2.1
     - +14.3
     - +6.6
     - +6.0
   * - 19
     - -81.9
     - +8.4
     - -1,320.8
     - 0
     - +9.0
     - +10.1
     - +5.5
     - +5.9
   * - 23
     - -87.1
     - +9.0
     - -7,204.7
     - 0
     - +4.1
     - +16.0
     - +7.2
     - +8.5

The spread of placed WNS over the three seeds fell from 59.5 ps to 0.8 ps, and
the final WNS is 10 ps or more at each. At seed 7 the sign-off command's slack
check (``--only slack,clocks,electrical`` on the layout of commit 5ae72dc) read
+25.9 ps of setup at SS, against +2.8 ps before, on an internal path of the fine
select, and +6.0 ps of hold at FF. The ``rq_ready`` path is no longer the worst.
The stall paths' worst slack rose from +16.8 to +71.1 ps (``make stall-paths``
on the same layout). The SLVT share of the final cells rose from 5.3% to 7.9%.

The first global route of the route stage leaves more gcell edges over the
derated capacity, 12 at seed 7 against 1 before (3 and 15 at seeds 19 and 23,
against 2 and 11). Each edge is one track over, has free tracks, and lies at the
west pin edge of the middle quarter SRAM (x = 124.3 to 124.8 um, y = 0 to
22 um) or at its east edge (x = 157.3 um), as the single edge did before.
Detailed routing was clean at every seed, and the open global router of the
congestion picture, with the same settings, reported no overflow on the tree
stage's layout of seed 7.
