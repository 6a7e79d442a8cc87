Wire estimates
==============

The flow first estimated wires with the platform's stock layer values.
Sign-off extracts with sky130A's ``*.calibre`` rules, the maximum rules at the slow corner and the minimum rules at the fast one.
The stock values were far from these in resistance:

.. code-block:: text

   layer   stock ohm/um   max rules ohm/um   min rules ohm/um
   met1    0.893          1.663              0.936
   met3    0.157          0.232              0.127

An early routed layout of the flow (working tree on commit 3c8c08f) was extracted with both rule files, and per-layer resistance and capacitance per micron were fitted to the extracted nets of over 20 um by least squares.
The resistance fit is exact (median error 0.1%), with the vias' resistance per cut as separate terms.
The capacitance per micron takes in the vias and pins as well (median error 12% per net).
The clock trunk's wide wires were fitted on their own, and the tree builder is given those values while it sizes the tree.
The values stand in ``flow/settings.tcl`` for each corner, and every stage from placement on uses them.

The estimates were then held against the extraction on the detailed-routed database of run 4 (:doc:`routing_congestion`):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup, slow corner (ns)
     - Hold, fast corner (ns)
   * - Placement estimate, stock values
     - +1.303
     - +0.075
   * - Placement estimate, fitted values
     - +1.217
     - +0.100
   * - Global-route estimate, stock values
     - +1.219
     - -0.027
   * - Global-route estimate, fitted values
     - +0.701
     - +0.103
   * - Extraction with the calibre rules
     - +1.329
     - +0.079

With the fitted values the placement estimate lies 0.11 ns under the extracted setup slack and 21 ps over the extracted hold slack, which the 0.1 ns hold margin of the repairs covers.
The global routes are about a third longer than the detailed routes (3.6 m against 2.7 m), so the global-route estimate is 0.6 ns pessimistic at the slow corner.
Repairs on it therefore spend area but never leave a miss for later.
The ECO stage works on the extraction itself, so the flow's last figures are those of the sign-off rules.
