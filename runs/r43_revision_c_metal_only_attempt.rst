R43 Revision C as a metal-only ECO on release 2.0: not possible
================================================================

Revision C (plan, Revisions) changes the allocator's ranking: a link in the
grant pool only through its 4-cycle window ranks after every countable link.
The rank counts read the pairwise order of the links from
``u_committed_words.upper_q``, 120 registers that hold, for each pair
i < j, whether link i ranks ahead of link j on the committed words of the
previous cycle. The other half of the order is their inverse. Revision C
replaces each stored term u by a choice on the two links' liveness:

.. code-block:: text

   u' = MAJ(live_i, u, not live_j)
        (i ahead when only i is live, behind when only j is, else as stored)

The choice cannot move ahead of the registers, because liveness is known
only in the cycle of the grant, and the comparators in front of the
registers are synthesized as one cone per pair (98 cells for ``upper_q[1]``
in release 2.0's netlist), with no committed-words net left to patch. So a
metal-only fix must place the majority term behind each of the 120
registers, on the allocator's rank path, which has no spare stage.

We measured the spares against that need on release 2.0's final top (R42,
``12_fill.def`` and the spare script's ``spares.txt``) with
``scripts/eco_spare_reach.py``, which also searches every spare gate with
every input tied to a literal of the term's inputs for one that computes
it:

.. code-block:: text

   patch rank_pair: 0 single spare cells compute it; 2 cell(s) per register at least
   registers: 120 in x 3737.3 to 4083.4, y 1016.8 to 1239.8 um
   reach: 145 um; groups within reach of a register: 9 of 100
   needed: 240 cells; within reach: 63; in the level: 700
   shortfall within reach: 177

A majority of three has three prime implicants, so none of the spare gates
(``mux2``, ``a21oi``, ``o21ai``, ``a22oi``, ``inv``, ``buf``) gives it alone,
and each register needs two gates at least. The nine groups within the
layout note's reach of 145 um (0.3 ns of wire) hold 63 logic cells against
240. At 400 um, where the wires alone would cost about 0.75 ns, 112 cells
are in reach. Each liveness term would also have to reach 15 patch cells,
over the fanout limit of 8, so it would need buffers from the same groups.

A per-link form was considered as well: take the window links out of the
pool when the countable links cover the cycle's starts. That needs one
gate per link and a count comparison, but it is wrong when two links leave
at once and the starts outnumber the countable links by one: both window
links then rejoin the pool in their old order, and a countable link can be
left free while a window link is granted. Choosing exactly the missing
number of window links needs a prefix count per link, about 100 cells in
the same place.

So Revision C cannot be made on metal alone at the targets, and release 2.1
is a new layout of Revision C's RTL (frozen at
``41ecd07``) with release 2.0's flow, outline, pins and supply straps, and
the slice's RTL and layout unchanged (R45).
