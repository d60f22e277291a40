Timing correlation and ECO trials
=================================

These trials ran on the netlist of the third routed build (commit 57bde90),
each in a build folder of its own, to find why that build's routed database
missed setup by 0.841 ns where its tree stage was near met, and why its ECO
estimate of +0.049 ns became -0.009 ns at sign-off. No sign-off run was made
on them.

Cause
-----

The platform's wire values read Metal5, which carries the nets over the bank
column, at 40% of its extracted capacitance, and the placed nets about 20%
light. So placement, the tree and the global routes saw short nets as faster
than the extraction did. The flow now fits the layer and per-length values to
the kit's extraction of this chip and scales them as sign-off scales each
corner (slow 1.12, fast 0.88), repairs setup with 0.1 ns of margin at
placement and the tree and 0.15 ns on the global routes, and holds data slews
to 1.0 ns on the global routes.

The ECO could not buffer routed nets because a global route rebuilt from the
detailed router's guides has no vias between layers and falls into one piece
a layer (RSZ-0074 on the first net whose route reached only some of its
pins). The ECO stage now routes every net globally afresh in a session of its
own, repairs in rounds, and times every mode at the slow, typical and fast
corners on a fresh extraction after each round, with hold repaired one mode
and corner at a time.

Results
-------

.. code-block:: text

   first trial:  timing: 6_route func slow WNS -0.041 ns, TNS -0.082 ns, hold WNS 0.333 ns
                 timing: 6_route capture fast hold WNS -0.135 ns, shift fast -0.083 ns, mbist fast -0.013 ns
   second trial: timing: 6_route func slow WNS -0.363 ns, TNS -1.519 ns
   tree stage:   cts: repaired core_clk insertion 3.047 ns (latest), skew 0.441 ns over 6766 clock pins
   ECO, round 0 on the third build's routed database:
                 func slow setup -0.133 ns, hold met in every mode and corner, 5 slew and 6 capacitance misses

.. list-table::
   :header-rows: 1

   * - Figure
     - Third routed build
     - First trial
   * - Routed setup, func slow, before any ECO
     - -0.841 ns
     - -0.041 ns
   * - Core clock skew after the tree
     - 0.608 ns
     - 0.441 ns

The second trial changed the hold stage's order and the route stage's margins
and came out 0.32 ns worse than the first. Its changes were not separated, and
a third trial was stopped in detailed routing to free the machine for the
closure build, which takes the flow as it stood then. Not run on these
trials: the whole ECO to its last round, the GDS, and sign-off.
