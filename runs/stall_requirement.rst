Stall, workload and stall injection
===================================

The requirements (section 8, the stall and the workload) ask for three things:
the stall paths close in one cycle with no exception, a sustained workload of
60 blocks with predictor jumps on two references every tenth block averages at
most 1,528 cycles a block, and results stay bit-exact under random stall
injection. This record shows each on the layout and the bench that are
delivered.

Stall paths
-----------

``make stall-paths`` times every endpoint that a stall register reaches at the
slow corner, in mode func, on the final layout with its extracted wires, and
fails on any exception. The run is the one inside ``make signoff`` on the files
of commit 5ae72dc, which the release run rebuilds unchanged. The constraints
hold no timing exception:

::

    Timing exceptions in the constraints: 0

    register                                 endpoints registers  gates srams untimed excepted    worst  worst endpoint
    u_search.u_stall.stall_broadcast$_DFF_P_       262       261      1     0       0        0    160.1  u_search.u_broadcast.u_skid.head[120]$_DFFE_PP_/D
    u_search.u_stall.stall_coarse$_DFF_P_          982       961      3    18       0        0     84.3  u_search.u_coarse.u_skid.tail[63]$_DFFE_PP_/D
    u_search.u_stall.stall_decision$_DFF_P_        337       337      0     0       0        0    100.9  u_stream.u_queue.entries[0][8]$_DFFE_PP_/D
    u_search.u_stall.stall_fine[0]$_DFF_P_         520       517      3     0       0        0    126.5  u_search.group[0].u_group.u_skid.head[198]$_DFFE_PP_/D
    u_search.u_stall.stall_fine[1]$_DFF_P_         520       517      3     0       0        0    102.0  u_search.group[1].u_group.u_skid.tail[220]$_DFFE_PP_/D
    u_search.u_stall.stall_fine[2]$_DFF_P_         520       517      3     0       0        0    118.7  u_search.group[2].u_group.u_skid.head[215]$_DFFE_PP_/D
    u_search.u_stall.stall_pass$_DFF_P_           1072      1054      0    18       0        0     71.1  u_cb_buffer.out_data[3]$_DFFE_PP_/D

The worst endpoint of each register is its farthest pipeline enable in slack.
The 4,213 endpoints are all timed in one cycle, and the least slack is +71.1 ps,
from ``stall_pass`` to the current-block port register. The clock-gate enables
that the stall registers drive have +137.9 ps or more:

::

    stall register                              slack  gate enable
    u_search.u_stall.stall_coarse$_DFF_P_       137.9  u_search.u_coarse.u_gate.u_cell/ENA
    u_search.u_stall.stall_fine[0]$_DFF_P_      167.1  u_search.group[0].u_group.u_gate.u_cell/ENA
    u_search.u_stall.stall_fine[1]$_DFF_P_      209.2  u_search.group[1].u_group.u_gate.u_cell/ENA
    u_search.u_stall.stall_fine[2]$_DFF_P_      210.7  u_search.group[2].u_group.u_gate.u_cell/ENA
    u_search.u_stall.stall_broadcast$_DFF_P_    312.8  u_search.u_broadcast.u_gate.u_cell/ENA

The same report on constraints with a false path on ``stall_pass``
(``make stall-paths-negative``) must fail, and did in that run. The whole
report is committed as ``runs/stall_paths.rpt``. Before the setup repair at
placement the least slack was +16.8 ps (layout of commit 053c35b).

Workload
--------

``test=workload`` runs the 60 blocks of the specification (five block rows of
12, jumps on references 1 and 2 at blocks 10, 20, 30, 40 and 50) with a refill
latency of 50 cycles. From the bench check of the function run on commit
9136e49 (``signoff run signoff/colobus_me.toml --only
lock,design,bench,coverage,mutants``):

::

    workload: 60 blocks in 90660 cycles from the first stream beat to the last result
    FIGURE cycles_per_block 1511
    RUN workload case workload seed 1: 60 blocks, 90868 cycles, 0 resets, 60 results compared, 0 mismatches, 0 errors

That is 1,511 cycles a block against 1,528, as the specification derives under
Throughput, with every result equal to the model's.

Random stall injection
----------------------

``test=stalls`` at seeds 1 and 2 paces a share of the refill strips and holds
the result port at random (``runs/stall_injection.rst``), so that the engine
stalls both on refill underrun and on a full result queue. The gating bench
counts the stalls with a monitor bound to the search unit. From the same
function run on commit 9136e49:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``seed=1``
     - ``seed=2``
   * - Stall episodes
     - 198
     - 230
   * - From refill underrun
     - 181
     - 216
   * - From a full result queue
     - 17
     - 14
   * - Back to back (one free cycle between)
     - 24
     - 18
   * - Stalled cycles
     - 7,562
     - 10,096
   * - Blocks compared with the model, mismatches
     - 43, 0
     - 43, 0

Every run of the bench compares each result with the model, the reset runs
among them (``runs/reset_gating.rst``). The sign-off command's gate-level
simulation runs the same bench on the synthesized and final netlists.

What was not reached: a stall that lands with two reads in flight on the coarse
or fine read path, which L = 4 does not give (the specification's verification
plan gives the reason). A copy of the RTL whose broadcast clock gate ignores
the stall passed every run, so that fault is not caught by the bench.
