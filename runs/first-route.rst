.. ======================================================================
.. first-route.rst
.. First clock tree, routing and GDS of the full design
.. ======================================================================

=================
First routed pass
=================

1. Run
======

The stitched design of commit f937d2a went through the clock tree, global
routing, detailed routing with a routed repair, fill and the GDS merge, in
2 min 11 s on 8 threads. Slack is timed in one session with the SS and FF
corners, 5% derates and 25 ps and 8 ps of uncertainty, after the constraints
were read again with the tree built. The following table gives each stage.

=====  ==================  =========  ================  ==============  ========  ========  =======
stage  SS setup WNS / TNS  SS hold    FF hold WNS       overflow        markers   cells     SLVT
=====  ==================  =========  ================  ==============  ========  ========  =======
cts    +2.0 ps / 0         +14.5 ps   +5.0 ps           --              --        135,983   7.9%
grt    +8.8 ps / 0         +20.8 ps   +7.1 ps           0               --        139,437   15.5%
drt    +7.9 ps / 0         +21.8 ps   +6.5 ps           --              2,766     140,915   15.4%
=====  ==================  =========  ================  ==============  ========  ========  =======

The clk tree, over 25,947 flop and macro clock pins with the gates left out,
is given in the next table.

=====  ======================  ======================
stage  SS insertion / skew     FF insertion / skew
=====  ======================  ======================
cts    333.8 ps / 33.2 ps      211.3 ps / 24.1 ps
grt    354.4 ps / 54.9 ps      222.6 ps / 34.6 ps
drt    349.7 ps / 59.8 ps      220.9 ps / 38.8 ps
=====  ======================  ======================

2. Findings
===========

* Before the routed repair, FF hold was -2.5 ps; one round cleared it.
* All 2,766 router markers are on VDD and VSS alone (896 end-of-line
  keep-outs on M5, 647 cut spacings on V8, 520 min-steps on M8 and smaller
  groups on V5 to V7, M8 and M9), so they come from the power grid.
* Holding the 187 trunk nets to M6 and M7 by name cut trunk wire below M6
  from 259 um to 99.5 um, but raised the routed skew at SS from 47.2 ps to
  59.8 ps, just inside 60 ps. Ten trunk nets still have no M6 or M7 wire.
* About 11,600 hold buffers came in, mostly on the short shift paths after
  stitching, which puts the design at 140,915 cells.

3. Not run
==========

The three rule checks of the final layout, equivalence of the routed netlist
and the whole sign-off run were not part of this run.
