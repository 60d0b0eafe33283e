Spare cells of a trial layout of revision 2.0
=============================================

Revision 2.0 places clusters of 24 spare cells over the core, so that a later
change can be made in metal alone. The spare-cell check
(``scripts/check_spares.tcl``) reads a final DEF and the flow's spare list
(``build/flow/reports/spares.txt``) and fails unless every listed cluster is
placed with each cell on its listed master, every data input of a spare is on
its cluster's tie-low net, every gate output is unloaded, each spare clock gate
hangs on the register tree and clocks only its two flops, the test enables come
from ``scan_en``, each spare flop lies in exactly one of the 16 chains, and every
register lies within 25 um of a cluster centre. The centre is the mean of the
centres of the cluster's cells, and the distance is measured in a straight line
between cell centres. Its last line is ``SPARES PASS`` or ``SPARES FAIL``.

The chains and the scan enable are followed through buffers and through
inverters, because repair buffers both with inverter pairs. In release 1.3's
final layout 14 of the 16 chains pass an inverter, and the ``scan_en`` tree
holds 876 buffers and 864 inverters, so a check through buffers alone failed
there. An odd count of inverters on the
clock or the scan enable path of a spare is a fault.

Trial layout
------------

The layout is a trial build of revision 2.0 whose spare-cell step is not yet
committed, so its figures name the DEF and list by their SHA-256:

::

    728f807c021fd7fead2290c5c63e577150eb2497bc8aecb6ee6a8615cf401c5c  7_eco.def
    62dc4cfcabb0bc9a4521e17e36ac86f6f447adf36d6f7e0d743b71b52a2eb18c  spares.txt

The check and the scripts below ran at commit 4a06d6e, with the kit's LEFs
taken from ``flow/settings.tcl``:

::

    CHECK_DEF=<trial>/7_eco.def SPARES_LIST=<trial>/spares.txt \
        openroad -no_init -exit -threads 4 scripts/check_spares.tcl

It failed on 21 spares that repair had put on another master:

::

    MISS spare_1_9_icg0 is ICGx8DC_ASAP7_75t_SL, listed as ICGx1_ASAP7_75t_R
    MISS spare_1_9_flop0 is SDFHx2_ASAP7_75t_R, listed as SDFHx1_ASAP7_75t_R
    MISS spare_1_1_icg0 is ICGx1_ASAP7_75t_L, listed as ICGx1_ASAP7_75t_R
    MISS spare cells: 1584 of 1584 in the layout, 21 on another master than listed
    spare icg       66 of 66, 18 on another master
    spare flop     132 of 132, 3 on another master
    clock gates: 103 of the design, 66 spare
    ok   spare clock gate faults: 0 (tree cells above a spare gate 6 to 7)
    ok   largest register distance: 21.46 um (u_search.group\[0\].u_group.u_array.window_a\[138\]$_DFFE_PP_ to spare_9_5), limit 25 um, 28209 registers
    22 faults
    SPARES FAIL

Seventeen spare gates were swapped to the LVT flavour, one gate was sized up to
ICGx8DC in SLVT and three spare flops to SDFHx2. The spare gates and flops are
left open to the tree builder and the stitcher, so the later repair steps can
also resize them. The spare gates and flops now become ``dont_touch`` once the
tree is built (Colobus-ME specification, section Base layout with spare cells),
and the check must be run again on a layout of that flow. A copy of the trial
DEF with the 21 masters put back by ``sed`` passes every check, so no other
fault is hidden behind these.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial layout
     - Masters put back
   * - Clusters placed
     - 66 of 66
     - 66 of 66
   * - Spare cells placed, on another master
     - 1,584, 21
     - 1,584, 0
   * - Data inputs off their tie net, loads on spare outputs
     - 0 of 2,970, 0
     - 0 of 2,970, 0
   * - Spare clock gate faults, test enables off ``scan_en``
     - 0, 0
     - 0, 0
   * - Spare flops in one chain each
     - 132 of 132
     - 132 of 132
   * - Chain lengths (spare flops a chain)
     - 1,771 to 1,772 (0 to 14)
     - 1,771 to 1,772 (0 to 14)
   * - Largest register distance to a cluster centre
     - 21.46 um
     - 21.46 um
   * - Result
     - SPARES FAIL (22 faults)
     - SPARES PASS

Two of the 16 chains (3 and 9) hold no spare flop, and four hold 14. The
stitcher orders flops by place, so a chain holds the spares of its column.

Broken copies
-------------

``scripts/check_spares_negative.sh`` builds three broken copies of a final DEF
and requires the check to fail on each with the lines that the case in
``tests/cases/spares`` expects, and the intact layout to pass. On the trial DEF
with the masters put back it passed:

::

    PASS intact layout passes
    MISS spare_0_7_nand20/B is floating
    PASS floating_input fails as it must
    MISS spare_0_7_inv0 is INVx2_ASAP7_75t_R, listed as INVx1_ASAP7_75t_R
    PASS resized fails as it must
    removed spare_9_5, 24 cells, 30.06 um from its nearest cluster
    MISS spare_9_5: none of its 24 cells is in the layout
    MISS spare clusters: 65 of 66 in the layout
    MISS 21 registers over 25 um from a cluster, nearest spare_7_5, farthest u_search.group\[0\].u_group.u_array.window_b\[30\]$_DFFE_PP_ at 29.57 um
    PASS cluster_removed fails as it must
    check-spares-negative: the layout passes and 3 broken copies fail

On the trial DEF itself the three copies failed in the same way, and the script
failed with ``MISS intact layout: SPARES FAIL``. The script was also seen to
fail on two cases of its own that break nothing the check reads, one that
changes no line and one that flips a spare buffer to FS:

::

    MISS flipped passed the check
    MISS unchanged changed 0 lines, not 1
    check-spares-negative: 2 misses

``scripts/spare_list.tcl`` wrote the 1,584 spares of the trial DEF with a header
line, and failed with ``spare list not written: 0 spares, 0 faults`` on release
1.3's final DEF, which holds none.

Weaknesses and what was not checked
-----------------------------------

- The trial layout does not come from a commit of the repository, so these
  figures must be taken again on the first layout that the flow with its
  spare-cell step builds.
- Cluster ``spare_1_9`` is split: its tie cell, ``oai220`` and ``flop1`` stand
  about 38 um east of its other 21 cells, 34.4 um from the cluster centre, and
  its tie net spans that distance. The plan sets no limit on the spread of a
  cluster, so the check only prints the largest one. A centre taken as a mean
  can then lie where no spare stands, and the distance check counts it all the
  same. Cluster ``spare_11_15`` stands 14.7 um from its planned point.
- The clock check follows a spare gate's clock pin through buffers and
  inverters to ``clk``. It does not tell the register tree from the branches
  that feed the memory gates.
- The check holds spare flop outputs to the chain, but it does not hold the
  scan input of a spare flop to come from the flop or port before it through
  buffers alone. Inverters, as on every other chain, are followed.
- ``check-spares``, ``check-spares-negative`` and ``spare-list`` are not yet
  targets of the Makefile, and none of them runs in ``make signoff`` or in
  continuous integration.
