r36: release 3.1 routed, power met, setup open
==============================================

Run r36 is release 3.1's flow from synthesis with the tree of run r35 (8x
buffers 200 um apart), routed, with release 3.0's repair, branch and
scan-enable rounds (``make low-power-eco-gds``, 8 threads), its views
(``make low-power-views``) and ``signoff run signoff/bbf_low_power.toml
--record`` on the result. The tree matched run r35 (2.72 ns to the deepest
register, +0.08 ns after the tree, 426 hold buffers), and all 73 bank gates
ended within 20 um of their registers.

The power check gives 29.15 mW on the workload at the typical corner, against
46.30 mW for release 3.0 (run r33) and the limit of 41.6 mW. Hold is +0.039 ns.

The sign-off fails on four items, listed in signoff/pending:

- setup -0.132 ns at 16 endpoints (-0.596 ns in all) after the repair round
  (-0.378 ns before it), none of them in the gated banks. The worst leaves
  ``u_observer.recip.error_5[2]``, an ``sg13g2_sdfrbpq_1`` driving 0.168 pF
  at 1.06 ns slew, and the rest leave ``u_regs.command_address[4]``, which
  drives 0.134 pF at 0.85 ns into the staged references. The repair round
  sizes neither.
- the clock slew of one register, ``u_observer.recip.second_carry_6[21]``,
  173 ps at the typical corner against 150 ps, in func and shift mode;
- one Metal2 spacing (M2.b) at (107.52, 186.99) um;
- the committed views, which this run's layout first gave. They are
  committed with it.

A closing round on the routed database is next: the drivers on paths under
0.05 ns whose output slew exceeds 0.4 ns take the next drive strength (14
cells on this database, among them both registers above), the clock buffer
of that leaf is sized up, and the nets at the DRC point are rerouted. A first
trial sized those cells and found no setup violation at global-route
parasitics, but stopped at the reroute step before it wrote a database, so
nothing of it is in this layout.

.. image:: r36_routed.png
