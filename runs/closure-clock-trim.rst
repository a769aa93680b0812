Closure: clock trim by threshold voltage (tried, not landed)
============================================================

Release 1.2 (layout b31) keeps two clock rows of the layout check open: the
skew within group 2 (31.7 ps at SS against 30 ps) and the spread of the core
group means (458.1 to 472.7 ps, 14.6 ps apart against 10 ps). This record
reads their cause on b31's final database and tries a fix that needs no new
routing. Every figure here comes from diagnostic sessions of the router on a
copy of b31 (build b33, the same files), which load the final or the ECO's
database and the extracted wires at SS and FF as the ECO does. They are not
sign-off runs, and the layout of release 1.2 is unchanged.

Cause
-----

The leaves of each group, ranked by the late arrival of their registers' clock
pins at SS (func constraints, scan_mode held at 0):

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Group
     - Earliest leaves
     - Latest leaves
   * - 2
     - clock gates (ICGx5p33DC, ICGx8DC, LVT) that drive 1 to 3 registers
       each, 445.9 to 447.2 ps
     - leaf buffers (BUFx12f, LVT) that drive 18 to 28 registers each,
       474.5 to 476.9 ps on average, 477.7 ps at most
   * - 3
     - clock gates (ICGx6p67DC, ICGx8DC) with 2 to 5 registers, from
       446.2 ps
     - leaf buffers (BUFx12f) with 20 to 25 registers, up to 467.8 ps
   * - 0
     - one gate (ICGx5p33DC) with one register, 461.2 ps
     - gates with 3 to 6 registers, up to 487.5 ps

A clock gate that drives one register switches faster than a leaf buffer that
drives thirty, and the tree builder balances gated against free branches only
coarsely. In group 2, 20 leaves (25 drivers at a threshold of 26 ps) lie more
than 27 ps before the group's latest register.

The group means are set by the root balance. The routed ECO's balance saw
group 3 8.0 ps early, under its tolerance of 10 ps, because one balance
buffer moves a group by 18 to 27 ps; routing the ECO's changes then moved
groups 0 and 1 later by 6.3 and 4.2 ps.

The try
-------

An RVT cell has the footprint and pins of the LVT cell of the same size, so a
clock cell swapped from LVT to RVT leaves every routed wire as it is, the
extracted delays stay exact, and its branch arrives a few ps later. A script
of the ECO's kind swapped:

* the driver of every leaf more than 27 ps before its group's latest
  register;
* then, while the group means lay more than 8 ps apart, the cell of the
  earliest group's tree (three levels below its root) whose swap brought the
  spread nearest 4 ps without raising that group's skew over 27 ps;

each kept only if setup and hold WNS and TNS at SS and FF, in the layout
round's constraints, were no worse than before it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Swap (b31's final or ECO database)
     - Clock figure
     - Setup at SS
   * - all 25 early drivers of group 2, no timing guard, func constraints
     - group 2 skew 31.7 to 26.0 ps
     - flow WNS +1.0 to -1.2 ps
   * - with the guard: 15 of the 20 early gates of group 2 kept
     - group 2 skew 31.7 to 31.9 ps (minimum 445.8 ps)
     - round's WNS +0.05 ps kept
   * - each of the 5 gates left out (``u_timeline.clockgate$_157``,
       ``_161_group2``, ``_178``, ``_178_part1``, ``_182_group2``)
     - the five earliest leaves of group 2
     - -0.82 to -1.60 ps each
   * - root mux of each group (AO22x2), LVT to RVT
     - group mean +10.1, +11.4, +14.4, +19.3 ps (groups 0 to 3)
     - not judged (each overshoots)
   * - group 3: first tree buffer ``clkbuf_0__0003_``
     - group 3 later as a whole
     - -12.0 ps (TNS -57.9 ps)
   * - group 3: a buffer two levels down, a leaf buffer
     - part of group 3 later
     - -1.9 ps, -2.7 ps

The trim took 42 to 59 s. Hold at SS and FF did not move.

Finding
-------

The early gated leaves launch the timeline's critical paths (the worst path
of release 1.2 starts at ``u_timeline.now_reg[7]``), and the ECO's setup
repair has used their early clock: each ps that a swap delays them costs
about a ps of setup. Group 3's early mean carries setup between the groups
in the same way. Both clock rows therefore wait on setup margin, which the
layout lacks: the flow's routed WNS at SS is 0.0 ps against its goal of
+20 ps (sign-off reads +9.0 ps). The script was not added to the flow, and
the rows ``layout_skew`` and ``layout_roots`` stay open with this try listed.
The worst path of release 1.2's functional sign-off (+9.0 ps at SS, from
``u_timeline.now_reg[7]`` in group 1 to ``u_timeline.read_at_base[16]`` in
group 2) shows where that margin goes: it carries three hold buffers
(``hold35400``, ``hold36817``, ``hold35401``, 79 ps together) between the
timeline's adder stages, and its launch clock (481.4 ps, late) and capture
clock (414.6 ps, early) share the trunk only up to its fork, so 50.4 ps of
the cycle goes to the clock after the common path's credit of 16.4 ps.
The same holds across the near-critical paths. Of the 697 endpoints that the
timer lists as the worst of their path groups at SS (func constraints on b31's
final database, flow extraction; the worst at +1.0 ps), 279 carry hold cells,
96 ps of them on average; among the worst 25, 17 carry two to four hold cells
(50 to 163 ps). Hold repair has put its cells on segments that the long paths
share with the short ones, and the hold demand itself comes largely from the
clock: each path between groups sees the derates on some 350 ps of tree below
the trunk's fork on both sides.
A fix at the cause is more setup margin on the timeline's paths from its
gated registers, after which the same swaps (or a finer balance) can close
both rows without new routing.
