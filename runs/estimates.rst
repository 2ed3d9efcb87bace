Parasitic estimates against the routed extraction
=================================================

Run K met setup at global route (-3.2 ps after the stage's repair) and missed it by 78.1 ps on its routed
extraction, and the ECO stage's repair, which reached -32.5 ps on placement estimates, lost it again once the
changed nets were routed (-74.7 ps). Both point at estimates that read the routed wires too fast. Run K's
global route database was timed with ``estimate_parasitics -global_routing`` and its routed database with its
own SPEF (flow/extract.tcl), in sessions of their own at 4 threads, with the flow's constraints.

Endpoints
---------

Of the 2,349 endpoints with less than 80 ps of setup slack at SS in both, the routed slack is lower by 32.7 ps
on the mean and 27.4 ps at the median, by 77.5 ps or more at the tenth percentile and by 113.7 ps at most. Of
the 849 endpoints that fail on the route, 802 had 0 to 80 ps of slack on the global route estimate (median
35.7 ps). They lie in the ingress (292), the FDI output path (261) and the CPL VC0 queue's memory inputs (203).

On the path from ``u_regs.map_applied[7]`` to ``u_ingress.room[3]`` the slack goes from +11.1 to -63.1 ps. The
data arrives 43.5 ps later, with the launch clock 6.8 ps later, and the capture clock comes 28.2 ps earlier.
Along the four worst routed paths each data stage's load is about 10% higher (median of 54 nets) and its delay
10 to 20% longer, while the clock nets agree to within 4%.

Nets
----

Every 20th net with two or more pins and a plain name (6,656 nets) was read with ``report_net`` in both.

.. list-table::
   :header-rows: 1

   * - Wire capacitance on the estimate
     - Nets
     - Routed over estimated
   * - under 1 fF
     - 3,855
     - 0.69
   * - 1 to 3 fF
     - 1,255
     - 0.99
   * - 3 to 10 fF
     - 1,113
     - 1.09
   * - 10 fF and more
     - 433
     - 1.15
   * - all, summed
     - 6,656
     - 1.07

Short nets are overestimated and the long ones, which carry the critical paths, underestimated. The flow now
takes the signal layers' capacitance (M2 to M7 and the placement estimate's signal wire) at 1.15 times the kit's
values in every stage (flow/setup.tcl), and leaves the clock wires and the resistances as the kit gives them.
The sign-off and the ECO stage's routed nets read the extraction, which this does not change.

Trial
-----

The global route stage was run again on run K's clock tree database with the scaled estimates, at 8 threads
(commit b20a181's scripts). Before repair the stage read -241.4 ps at SS with 1,797 failing endpoints, against
-89.2 ps on the kit's values. The first repair round ended at -55.6 ps (407 endpoints) with 1,140 cells resized
and 25 buffers added, and the stage ended at -30.3 ps (TNS -0.53 ns), with 150,360 cells, still led by
``u_ingress.room[3]`` from ``u_regs.map_applied``. Run L takes the scaled estimates from placement on, and
whether its routed slack then agrees with the global route figure is read on its route.
