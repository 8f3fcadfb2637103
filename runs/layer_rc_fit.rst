Wire RC of the top fitted to sign-off's extraction
==================================================

Sign-off read the long band and bridge nets of the routed top 0.1 to 0.3 ns slower than the flow's extraction, so the last repair had to run on sign-off's own SPEF. This record compares the two extractions on one layout, the finished top of the full sign-off of commit 977015f, fits per-layer values to sign-off's SPEF, and times the 200 worst slow-corner setup endpoints on each set of wires. The partition's flow was not changed.

Cause
-----

Both extractions read the same pattern rules, with the same resistance limit and coupling threshold. They differ in three ways:

* Cut resistance. The platform's setRC.tcl, which every stage sources with its constraints, writes 2.0 ohm for Via1 to Via4, 0.4 ohm for TopVia1 and 0.22 ohm for TopVia2 into the database, a tenth of the technology LEF's 20, 4 and 2.2 ohm. The flow's extraction takes the cut resistance from the database, so every via counted a tenth of what sign-off counts. Sign-off sets the LEF values (and 22 ohm for Cont) before it extracts.
* Corner scale. Sign-off extracts once and scales only capacitance by corner, through the SPEF's C_UNIT: 1.12 at the slow corner, 1.0 at typical, 0.88 at the fast one. Resistance is the same at every corner. The flow read one nominal SPEF for both corners in its reports, and its repairs raised late capacitance by 11% and lowered early capacitance by 5.5% at both corners. Its estimates scaled both resistance and capacitance by 1.11 and 0.89, so the slow RC product was 1.23 times nominal against sign-off's 1.12.
* Extraction engine. On the same layout with the same cut values, the flow's extraction reads 5.7% more total capacitance than sign-off's at nominal (nets over 100 fF: median ratio 0.961, 10th and 90th percentiles 0.889 and 0.989). It keeps 743,934 couplings against sign-off's 272,681. Both timers ground the couplings, so only the total counts. Wire resistance agrees to 0.5%.

The platform's estimates were further off than the extraction. Metal5, which carries the bands' long buses, is estimated at 86 aF/um, where sign-off extracts 205 aF/um at nominal.

Fit
---

Each routed net of the DEF gives its length on each layer and its cuts on each cut layer, a multi-cut via counting as the reciprocal of its cut count. The net's total resistance and capacitance in sign-off's SPEF are fitted by least squares over 20,028 nets (nets with a non-default rule left out). Resistance fits with r2 = 1.0000 (median error 0.1% on nets over 100 um). Capacitance fits with r2 = 0.961 and a median error of 12% on nets over 100 um, since coupling depends on neighbours that a per-length value cannot see. Metal1 carries only pin patches and TopMetal2 no signal wire, so neither is fitted.

.. list-table:: Fitted values, resistance in ohm/um and capacitance in aF/um
   :header-rows: 1

   * - Layer
     - Platform R
     - Fitted R (all corners)
     - Platform C
     - Fitted C slow
     - Fitted C typical
     - Fitted C fast
   * - Metal2
     - 2.535
     - 0.442
     - 169.1
     - 199.8
     - 178.4
     - 157.0
   * - Metal3
     - 1.543
     - 0.440
     - 182.8
     - 231.1
     - 206.3
     - 181.5
   * - Metal4
     - 0.631
     - 0.437
     - 166.5
     - 216.0
     - 192.9
     - 169.7
   * - Metal5
     - 0.684
     - 0.440
     - 85.7
     - 229.4
     - 204.8
     - 180.2
   * - TopMetal1
     - none
     - 0.0102
     - none
     - 121.8
     - 108.8
     - 95.7

.. list-table:: Cut resistance in ohm
   :header-rows: 1

   * - Cut
     - Platform
     - Fitted (all corners)
     - Technology LEF
   * - Via1
     - 2.0
     - 20.00
     - 20
   * - Via2 to Via4
     - 2.0
     - 20.12 to 20.14
     - 20
   * - TopVia1
     - 0.4
     - 4.20
     - 4

The platform values in the table are before the flow's corner factor of 1.11 or 0.89. The flow's own extraction of the same layout fits to 0.438 to 0.440 ohm/um on Metal2 to Metal5, 1.96 to 1.99 ohm per cut, and 192.8, 224.7, 192.6 and 213.4 aF/um on Metal2 to Metal5 at nominal.

Change
------

The top's placement, tree and global route stages take their estimates from the generated layer_rc.tcl, with per-layer and per-cut values by corner and a signal and clock wire value averaged over the routed nets. The single-corner placement stages take the slow corner's lines. Every extraction of the top after routing sets the technology LEF's cut resistances, extracts once, and reads the SPEF at each corner with C_UNIT scaled by 1.12 and 0.88, as sign-off does. The cut resistances are put back afterwards, so the estimates of changed nets keep their own values. The partition keeps the scaled platform estimates and the raised extraction.

Results
-------

The 200 endpoints are the worst slow-corner setup endpoints on sign-off's SPEF. Every row times the same routed layout at the slow corner, and the differences are taken endpoint by endpoint against sign-off's slack (a positive difference is optimistic).

.. list-table:: Slow setup on the routed top, in ns
   :header-rows: 1

   * - Wires
     - WNS
     - Mean difference
     - Median
     - Least, greatest
     - Standard deviation
   * - sign-off's SPEF
     - +0.154
     -
     -
     -
     -
   * - flow's extraction as it was, nominal
     - +0.597
     - +0.302
     - +0.307
     - -0.038, +0.878
     - 0.182
   * - flow's extraction as its repairs saw it, raised by 0.11
     - +0.219
     - -0.082
     - -0.093
     - -0.398, +0.430
     - 0.152
   * - flow's extraction with the LEF's cuts, nominal
     - +0.491
     - +0.214
     - +0.238
     - -0.043, +0.376
     - 0.114
   * - proposed: LEF's cuts, capacitance 1.12
     - -0.025
     - -0.088
     - -0.081
     - -0.354, +0.025
     - 0.063
   * - global route, platform values times 1.11
     - +0.484
     - +0.962
     - +0.911
     - -0.048, +2.421
     - 0.684
   * - global route, fitted values
     - -0.004
     - +0.079
     - +0.031
     - -0.565, +1.099
     - 0.364
   * - placement estimate, platform values times 1.11
     - +0.635
     - +0.659
     - +0.773
     - -0.088, +1.587
     - 0.402
   * - placement estimate, fitted values
     - +0.366
     - +0.375
     - +0.414
     - -0.254, +1.174
     - 0.308

The proposed extraction brings the spread from 0.152 to 0.063 ns and leaves no endpoint more than 0.025 ns optimistic, where the raised extraction was up to 0.430 ns optimistic on some endpoints and 0.398 ns pessimistic on others. It is pessimistic by 0.088 ns on average, because the flow's engine reads more capacitance than sign-off's. Scaling the slow corner by 1.056 (1.12 times the total capacitance ratio of 0.943) instead gave WNS +0.251 ns, a mean of +0.073 ns and a spread of 0.058 ns, so optimistic. Sign-off's own factors were kept, which errs on the safe side. The fast corner's hold on the proposed extraction was +0.121 ns, against +0.114 ns on sign-off's SPEF.

Over the whole design, the global route with fitted values reads -0.941 ns on an endpoint outside the 200, which sign-off passes. The global routes were made in the comparison session after the finished wires had been dropped, without the flow's keep-to-tracks option and with congestion allowed, so they are not the flow's own global routes.

Flow rerun
----------

The top was rebuilt from its floorplan with the fit and the partition's new views (the flow of commit b2cd926), and its finished layout was extracted by sign-off alone (``signoff run --only parasitics``). The last repair, which reads that extraction, found nothing to mend, where on the layout of commit 977015f it had started 0.658 ns below the flow's own figure.

.. code-block:: text

   977015f  eco, extracted:    slow setup wns 0.624 ns   (flow's raised extraction)
            signoff eco start: slow setup wns -0.034 ns  (sign-off's SPEF)
   b2cd926  eco, extracted:    slow setup wns 0.188 ns   (kit's cuts, capacitance x 1.12)
            signoff eco start: slow setup wns 0.205 ns   (sign-off's SPEF)
            [INFO RSZ-0098] No setup violations found

.. list-table:: Slow setup of the finished top, flow against sign-off's extraction
   :header-rows: 1

   * - Layout
     - Flow's last figure
     - Sign-off's SPEF
     - Difference
   * - commit 977015f
     - +0.624 ns
     - -0.034 ns
     - 0.658 ns optimistic
   * - commit b2cd926
     - +0.188 ns
     - +0.205 ns
     - 0.017 ns pessimistic

At global route the fitted estimates read -0.069 ns before and -0.061 ns after the repair, and the detailed route then read +0.183 ns on the new extraction.

Not checked
-----------

* The fit comes from the layout that it is used on. A new layout with other layer use will fit differently, and the capacitance fit's 12% median error per net remains.
* The timing views of the top read the nominal extraction at every corner, since a session of one corner has no corner to scale to.
* The single-corner placement estimate read WNS +0.009 ns on the whole design with the fitted slow values, and the two-corner session after global routing read +0.366 ns with the same values. The cause was not found.
* Hold at the fast corner was compared by its worst slack only.
