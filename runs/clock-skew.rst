Clock skew in the group trees
=============================

Each of the four shift groups has its own clock tree below its stagger
multiplexer. The registers of a group are spread over the whole core, so each
tree is an H-tree about 1.9 mm across built from ``sg13g2_buf_16`` alone,
with 13 to 15 buffers between the multiplexer and a register and about 0.12 ns
per buffer at the slow corner. We measured how far the arrivals inside one tree
spread, what that costs the failing setup paths, and which tree settings change
it.

All arrivals below are slow-corner maximum rise arrivals in the functional mode
(``constraints/func.sdc``), so they carry its late derate of 1.05. The tree
figures come from ``scripts/clock_report.tcl``, which now also estimates
placement parasitics with the flow's fitted layer RC when ``CHECK_RC`` names
``flow/layer_rc.tcl``. The trials ran the flow files of commit ``de41e2b``
on a copy of run B's placement.

Spread in run B
---------------

Run B's clock-tree database (``build/runB/.../4_cts.odb``, placement
parasitics, fitted layer RC):

.. list-table::
   :header-rows: 1

   * - group tree
     - registers
     - min (ns)
     - mean (ns)
     - max (ns)
     - spread (ns)
   * - 0
     - 2092
     - 3.368
     - 3.526
     - 3.802
     - 0.435
   * - 1
     - 2321
     - 3.360
     - 3.502
     - 3.579
     - 0.219
   * - 2
     - 2322
     - 3.353
     - 3.493
     - 3.582
     - 0.229
   * - 3
     - 2286
     - 3.401
     - 3.541
     - 3.620
     - 0.219

The group means lie within 0.048 ns of each other, so ``flow/clock_balance.tcl``
does its job. The SRAM clock pins sit between 0.132 ns before and 0.128 ns after
their tree's register mean. Our copy of run B's placement, rebuilt without
the timing repair of the clock-tree stage, gives the same figures to the last
digit, which shows that the repair leaves the tree alone.

What skew costs the failing paths
---------------------------------

On run 10's base database (``build/flow/.../6_final.odb``) with sign-off's slow
extraction (``build/eco/parasitics/parasitics/slow_1p08V_125C.spef``) in the
functional mode, we took the 20 worst setup endpoints of ``core_clk`` and split
each path's clock part from its data part. Skew is the capture arrival plus
the reconvergence credit minus the launch arrival, so a negative figure costs
slack. The last column repeats the same path with the derate set to 1.0 on
both sides.

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - launch (ns)
     - capture (ns)
     - CRPR (ns)
     - skew (ns)
     - skew, no derate (ns)
   * - -2.943
     - 3.425
     - 3.156
     - 0.203
     - -0.066
     - +0.082
   * - -2.490
     - 3.310
     - 2.987
     - 0.208
     - -0.115
     - +0.014
   * - -2.489
     - 3.310
     - 2.987
     - 0.208
     - -0.115
     - +0.014
   * - -2.188
     - 3.762
     - 3.401
     - 0.298
     - -0.063
     - +0.020
   * - -1.923
     - 3.394
     - 3.155
     - 0.203
     - -0.036
     - +0.110
   * - -1.916
     - 3.394
     - 3.162
     - 0.203
     - -0.029
     - +0.117
   * - -1.805
     - 3.394
     - 3.155
     - 0.203
     - -0.036
     - +0.110
   * - -1.797
     - 3.394
     - 3.162
     - 0.203
     - -0.029
     - +0.118
   * - -1.760
     - 3.762
     - 3.380
     - 0.298
     - -0.084
     - -0.002
   * - -1.748
     - 3.524
     - 3.151
     - 0.086
     - -0.287
     - -0.039
   * - -1.735
     - 3.524
     - 3.162
     - 0.086
     - -0.276
     - -0.028
   * - -1.592
     - 3.521
     - 3.167
     - 0.345
     - -0.009
     - +0.003
   * - -1.584
     - 3.401
     - 3.174
     - 0.203
     - -0.024
     - +0.124
   * - -1.555
     - 3.401
     - 3.174
     - 0.203
     - -0.024
     - +0.124
   * - -1.553
     - 3.401
     - 3.160
     - 0.203
     - -0.038
     - +0.109
   * - -1.553
     - 3.394
     - 3.150
     - 0.203
     - -0.041
     - +0.105
   * - -1.551
     - 3.394
     - 3.151
     - 0.203
     - -0.040
     - +0.106
   * - -1.485
     - 3.762
     - 3.167
     - 0.275
     - -0.320
     - -0.227
   * - -1.331
     - 3.280
     - 2.926
     - 0.111
     - -0.243
     - -0.044
   * - -1.314
     - 3.530
     - 3.055
     - 0.203
     - -0.272
     - -0.124

Every one of the 20 paths loses some slack to the clock, between 0.009 and
0.320 ns (0.107 ns on average). Without the derate, 15 of them gain from the
skew and the average is +0.035 ns. Most of the clock's cost is therefore the
derate on the part of the two clock paths that is not shared (about 1.4 ns of
tree each), not the spread of the tree itself. These paths fail by 1.3 to
2.9 ns, and even a tree with no skew would leave them failing by at least
1.0 ns. The data paths of the lane multiply-accumulate are where the slack must
come from.

Causes of the spread
--------------------

We walked every register's clock path in run B's database and in run 10's
final database.

* Long wires to leaf buffers. The tree builder gives each branch of its last
  H-tree level a balanced share of leaf clusters. In group 0, whose registers
  lie in separate bands, 103 of 493 leaf buffers hang on a driver more than
  200 um away (62 more than 400 um, up to 983 um). These leaves are 0.16 ns late
  on average and make the top of the group's range (3.802 ns behind a 983 um
  wire). Groups 1 to 3 have 7 to 27 such leaves, none beyond 500 um.
* One level fewer for lone registers. Between 36 and 58 registers of each group
  hang directly on a branch net instead of a leaf buffer. They arrive about
  0.12 ns early and set the bottom of each range.
* Obstruction-aware placement of tree buffers. Buffers that would land on an
  SRAM are moved around it, which lengthens some of the branch wires. With
  this turned off, group 0 has 40 leaves beyond 400 um instead of 62, and the
  longest driver distance is 665 um.
* Not a cause in the group trees: SRAM attachment (the SRAM pins arrive inside
  the register range, and their leaves reach at most 3.651 ns in group 0),
  ``flow/split_net.tcl`` (it splits only the ring tree's root), and the
  balance cells (they sit in front of the multiplexers and move a whole tree).

Clock-tree trials
-----------------

Each trial rebuilt the tree on a copy of run B's placement in
``build/skew8`` with the flow's clock-tree step. Its post-tree hook ran the
SRAM attachment, the net split and the group balance but not the timing
repair (repair leaves the tree alone, as shown above). The figures are from
``scripts/clock_report.tcl`` on each trial's ``4_1_cts.odb``.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - spread 0 / 1 / 2 / 3 (ns)
     - spread of group means (ns)
     - mean insertion (ns)
     - buffers from the tree builder
   * - base
     - none (run B's settings)
     - 0.435 / 0.219 / 0.229 / 0.219
     - 0.048
     - 3.516
     - 2923
   * - auto
     - no cluster size, automatic clustering
     - 0.573 / 0.258 / 0.210 / 0.232
     - 0.028
     - 3.464
     - 1136 + 1359 split
   * - dist200
     - ``CTS_BUF_DISTANCE = 200``
     - 0.432 / 0.227 / 0.200 / 0.222
     - 0.034
     - 3.140
     - 2579
   * - noobs
     - ``-no_obstruction_aware``
     - 0.303 / 0.202 / 0.185 / 0.228
     - 0.056
     - 3.516
     - 2923
   * - reparent
     - far leaves moved to a near driver
     - 0.347 / 0.226 / 0.209 / 0.221
     - 0.048
     - 3.515
     - 2923
   * - reparent2
     - reparent, and lone registers moved to leaf nets
     - 0.344 / 0.219 / 0.212 / 0.222
     - 0.048
     - 3.516
     - 2923
   * - dist200rep
     - dist200 and reparent
     - 0.404 / 0.251 / 0.200 / 0.237
     - 0.032
     - 3.140
     - 2579
   * - noobsrep
     - noobs and reparent2
     - 0.300 / 0.186 / 0.184 / 0.218
     - 0.056
     - 3.516
     - 2923
   * - noobs200
     - noobs and dist200
     - 0.324 / 0.228 / 0.204 / 0.207
     - 0.031
     - 3.138
     - 2579

Three more settings gave a database identical to the base one:
``-balance_levels`` (the tree builder reports it as obsolete),
``CTS_CLUSTER_DIAMETER = 50`` (the default already) and
``-clustering_unbalance_ratio 2.0``. Automatic clustering builds leaf nets of
up to 30 registers, which the net split then breaks up with 1359 more buffers,
and group 0 spreads further.

The re-parenting trials used a hook procedure that moves a leaf buffer more
than 200 um from its driver to the nearest net of the same level and tree
with fewer than eight loads, if that halves the distance. It moved 39 leaves
in group 0 (19.4 mm of driver distance down to 4.4 mm). The other 64 far
leaves found no net with room at half their distance or less. Moving the lone
registers onto a leaf net with room within 100 um (87 of them in group 0) left
the bottom of every range where it was.

Without obstruction awareness the legalizer moves the buffers that landed on
a macro by up to 89 um (72 um in noobs200, 24.8 um in the base trial).

The two settings that help are independent. Turning off obstruction awareness
narrows group 0 by 0.13 ns, and a buffer distance of 200 um shortens every
path by 4 or 5 buffers, which takes 0.38 ns off the insertion delay and with
it about a tenth of the derate cost of the unshared clock path. Re-parenting
adds less than 0.02 ns to the first, so we do not propose it.

The longer segments do not hurt the slew. In the group trees the worst input
slew of a tree buffer is 0.189 ns in noobs200 against 0.358 ns in the base
trial (at the leaf buffer behind the 983 um wire), and the worst register
clock pin sees 0.140 against 0.269 ns.

Proposal
--------

We propose noobs200 for the next run. The clock-tree arguments are then given
whole in ``flow/config.mk``, which replaces the two variables they contain:

.. code-block:: make

   # CLOCK TREE
   # Tree buffers are placed without regard to the SRAMs and legalized afterwards, since the obstruction-aware
   # placement left leaf buffers up to 1 mm from their drivers in run B. Repeaters every 200 um instead of 100 um
   # take four or five buffers and 0.38 ns off every clock path.
   export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
     -distance_between_buffers 200 -no_obstruction_aware

The patch is ``build/skew8/proposal.patch``. ``flow/clock_balance.tcl`` needs
no change. The gain to expect is small. The widest group narrows from 0.435 to
0.324 ns, the latest register arrives 0.50 ns earlier (3.302 against 3.802 ns),
and the 20 worst paths of run 10 would gain a few hundredths of a nanosecond
each, against failures of 1.3 to 2.9 ns.

Not run
-------

* No trial went through routing or sign-off. All trial figures are estimates
  from placement parasitics.
* The fast corner and the test modes were not reported for the trials.
* The cost table is for run 10's database. Run B's own paths were not timed.
* The tree walks, the path split and the re-parenting procedure were scripts
  in ``build/skew8`` and are not kept in the repository.
