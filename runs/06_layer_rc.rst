Layer RC correlation
====================

The flow's first wire model was the platform's own per-layer R and C, which the layout stages used before routing. The project's correlation check on the routed block of layout-2 found it far from extraction: resistance 55.6% high on M2, 16.1% on M3 and 12.6% on M4, capacitance up to 11.7% high on M4, and the worst-200-path slack of the estimate 28.3 ps below extraction at worst, with 67 endpoints beyond 15 ps.

**Fix.** The wire model is now fitted to extraction. ``flow/tech/layer_rc.py`` fits every routed signal net of at least 1 um, pooled over three routed runs (the platform values and two rounds of fitted values), by least squares: resistance on length per layer and vias per cut layer, capacitance on length per layer and vias. It writes ``flow/layer_rc.tcl`` (per-layer values for M2 to M7, via resistance for V1 to V6, and the signal and clock wire values by direction), which every stage before routing reads. The platform's resistance was wide of the kit's own extraction rules (29.7 ohm/um on M2, against its 46.2).

=====  ========  ========  ========  ========
Layer  R before  C before  R after   C after
=====  ========  ========  ========  ========
M2     +55.6%    +3.2%     +0.0%     -3.1%
M3     +16.0%    -5.2%     +0.1%     +2.4%
M4     +12.6%    +7.9%     -0.2%     +2.0%
M5     +1.6%     +9.2%     +0.0%     -0.3%
M6     +0.2%     +6.2%     +0.2%     +0.7%
M7     -0.1%     -4.9%     -0.1%     -0.3%
=====  ========  ========  ========  ========

M1 carries no routed signal wire (signals are routed on M2 to M7), so it is reported and not judged. Between routings the fitted capacitance of a layer moved by up to 2.3%.

**Path slack stays open.** With the fitted model the worst 200 setup paths read -31.1 to +8.7 ps against extraction, with 63 of 230 endpoints beyond 15 ps. Over all 32,784 endpoints the mean difference is -2.1 ps (standard deviation 6.5), so the estimate is right on average and pessimistic at the critical end. The cause is the timing-driven detailed router, which gives critical nets more room: the neighbouring tracks of worst-path wires are occupied 5 to 13% of their length against 15 to 22% for other wires, so their coupling is 17% of their capacitance against 30% overall, and their extracted capacitance is about 10% below the layer average. The same global routes routed without timing agree within 15 ps everywhere (-13.8 to +12.0 ps), but that router costs 17 ps of setup at the route stage. Global-route wire length (estimated R within 0.5% of extracted over all nets), via resistance and pin access were measured and ruled out. Three attempts missed the limit (platform values, fitted values, fitted values with the router's timing mode off), and the item stands in ``signoff/pending`` with this figure and cause.

**Side effect.** With the platform's high resistance gone, the clock tree stage's repairs loaded the scan-enable tree past the 320 ps slew limit (ten pins, worst 352 ps) without the flow seeing it, because scan_en is held by case analysis in func mode. The global-route step now repairs that tree once more with the case lifted (worst 276 ps in the trial).

The runs behind these figures were made in a separate build folder from the working tree of commit ff727ab plus these changes.
