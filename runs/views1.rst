views1: hand-off views of route4
================================

``make views BUILD=build/fcs2`` after signoff1, from route4's database. The
stage writes the abstract LEF, the netlist, the SDC, the parasitics, the pin
order and a copy of the GDS in one session (162 s), then each Liberty view
in a session of its own with only that corner's cells loaded, from a copy
of the functional SDC without ``set_driving_cell`` (103 s and 98 s).

=====================  ==================================================
View                   Content
=====================  ==================================================
``fcs.lef``            abstract, 202.5 x 162 um, 2.0 MB
``fcs.v``              routed netlist, 28.6 MB
``fcs.spef``           parasitics from the platform's extraction rules, 141 MB
``fcs.sdc``            the functional constraints as the flow holds them
``fcs.pins``           467 pins by edge, with layer and position
``fcs_SS.lib``         timing view at SS, 585 timing arcs
``fcs_FF.lib``         timing view at FF, 585 timing arcs
``fcs.gds``            route4's GDS
=====================  ==================================================

The two timing views differ as they should: ``iss_valid``'s clock-to-output
at the smallest load is 622.9 ps at SS and 358.2 ps at FF, so the fast view
does not carry the slow corner's delays. The views are rough: they come from
a layout that the router left after one iteration, and nothing reads them
back yet (no top-level run and no comparison against flat timing).
