Reproducible hand-off views
===========================

The manifest of the hand-off views gives the size and SHA-256 digest of each
view, so that the chip top level can tell which build it holds. A rebuild of
release 1.0 from the same commit reproduced the digests of the LEF, netlist,
SPEF, Liberty and SDC views, but not that of the GDS.

Cause
-----

The merge writes the GDS with KLayout, which stores the time of writing in the
library header and in the header of every structure. Two merges of release
1.0's final DEF (``build/flow/7_eco.def`` of the release run) with the merge of
commit b51fd86 gave two digests. Read record by record, the two files held the
same 17,161,667 records and differed in 309 of them: the library header and 308
structure headers, each in its modification and access dates. No other record
differed. The other views carry no date: the SPEF's ``*DATE`` field is empty,
and the LEF, Liberty, netlist and SDC have no date or host in them.

Fix
---

The merge now writes zero dates into both kinds of header
(``gds2_write_timestamps`` off in ``flow/gds_merge.py``), and the GDS read-back
of ``make handoff`` fails on any header that carries a date. That check failed
on release 1.0's GDS, as it should::

    MISS zero dates in 309 library and structure headers (309 with a date)

and passed on the merge with zero dates::

    ok   zero dates in 309 library and structure headers (0 with a date)

Builds compared
---------------

.. list-table::
   :header-rows: 1

   * - Build
     - GDS digest
   * - Release 1.0, ``make signoff`` in a fresh clone of d99b2ec
     - 545c961b...
   * - Two merges of that run's final DEF with the merge of commit e952e9b
     - 4c72302f... both
   * - Rebuild with the released outline, no earlier results, 4 threads
       (``runs/released_outline.rst``)
     - 4c72302f...
   * - Release 1.1, ``make signoff`` in a fresh clone of eff670e, 8 threads
     - 4c72302f...
   * - Second build of eff670e, ``make gds handoff`` in another fresh clone,
       4 threads
     - 4c72302f...

The full digest of the GDS with zero dates is
``4c72302f8a1a0ba8463c231e68f34f9578b26c22dd7fce6710e84966a564367f``.
The two builds of commit eff670e gave the same manifest, line for line: the
GDS above, and the LEF, netlist, SPEF, SDC and Liberty views with the digests of
release 1.0. The second build ran with 4 threads and the release build with 8,
and the synthesized netlist, the placed and final DEF, the final netlist and the
final SPEF of the two builds were also the same byte for byte.

Not tried: a GDS from another version of KLayout, or a build on another
machine.
