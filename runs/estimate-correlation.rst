Estimate after the tree against extraction
==========================================

On int11 the flow's estimate after the clock tree gave +7.0 ps of setup
slack at SS, and the routed layout -37.4 ps on its own extraction. Repair at
placement and after the tree worked from that estimate, so it left x1
drivers on wires that came out at 18 to 26 fF. We timed the 200 worst routed
endpoints twice, on the database after the tree with the estimate and on the
routed one with extraction, and split the difference by cause
(``make correlation``, ``scripts/estimate_correlation.py``; slow corner only,
one corner loaded).

Causes on int11
---------------

- The netlist changes after the tree. The repair at global route took SLVT
  cells from 13,789 to 11,321 and added 1,714 hold buffers, from an estimate
  at global route that was itself too pessimistic (-93.7 ps against -50.3 ps
  extracted before the routed repair). On these paths the cell delay grew
  from 588 to 633 ps at the same estimate. This is most of the 44 ps.
- Long nets. The estimated capacitance falls behind the extracted one as
  routed length grows (0.99 of it under 20 um, 0.81 at 100 to 200 um),
  because the router detours. The worst ten paths carried 40% more wire
  capacitance than estimated.
- Clock latency was estimated 9 ps high at both ends, so skew was right to
  0.5 ps. The clock-layer setting of the tree stage (``set_wire_rc -clock
  -layer M5``) had no effect, since the router prices tree wires by layer,
  and 47% of clock wire ran on M2 and M3 in any case.
- Pin capacitances and slews matched.

Routed wire per net class on int11 (R in ohm/um, C in fF/um of routed
length):

.. list-table::
   :header-rows: 1

   * - Class
     - Routed length by layer
     - Extracted R / C
     - Flow's estimate R / C
     - Estimate from the extraction rules R / C
   * - signal
     - M2 12%, M3 24%, M4 19%, M5 20%, M6 16.5%, M7 9%
     - 40.7 / 0.1825
     - 36.6 / 0.1639
     - 38.5 / 0.1724
   * - clock
     - M2 19.5%, M3 27.8%, M4 17.5%, M5 9.5%, M6 14.1%, M7 11.6%
     - 52.9 / 0.1584
     - 37.0 / 0.1603
     - 51.2 / 0.1546

Fix
---

The placement, tree and global-route estimates now come from the kit's
extraction rules, which the router reads through the flow's hook for layer
parasitics (``tools/estimate_rules.tcl``), and the stage reports use the same
estimate. The clock-layer setting went. A flat ``set_wire_rc`` fitted to the
table above was tried on int11's databases as well; it matched the worst
slack but doubled the TNS error, because one value per micron overprices
short nets.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Estimate after the tree, WNS
     - Routed, WNS (flow's extraction)
     - Gap
     - 200 worst paths, ext - est, mean / deviation
   * - int11 (flow's estimate)
     - +7.0 ps
     - -37.4 ps
     - 44 ps
     - -5.3 / 20.4 ps (on the routed netlist)
   * - int11 re-timed with the rules
     - -18.6 ps
     - -37.4 ps
     - 19 ps
     - -2.5 / 16.7 ps (on the routed netlist)
   * - int13 (rules in every stage)
     - -5.5 ps
     - +0.6 ps
     - 6 ps
     - -0.4 / 19.9 ps (on the tree's netlist)

Excerpt of the int13 table (``build/int13/correlation/summary.txt``)::

   term              paths       est       ext   ext-est
   slack               all     25.68     25.31     -0.37
   wire_delay          all     16.26     18.48      2.21
   cell_delay          all    579.18    577.61     -1.57
   launch_latency      all    338.66    340.11      1.45
   capture_latency     all    289.42    291.06      1.64
   WNS over these endpoints: estimate 0.3 ps, extracted 0.6 ps, gap -0.2 ps
   signal: estimated R 40.76  C 0.1741  against extracted R 42.45  C 0.1826

The worst slack after the tree now lies within 6 ps of the routed one, and
on the matching endpoints within 1 ps. Single paths still scatter by about
20 ps either way, mostly long nets whose detours no estimate foresees, and
int13 also carries the RTL change and the new floorplan of the same round,
so the two rows of int11 are the cleaner comparison of the estimate alone.
