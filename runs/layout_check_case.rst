Layout check on a bad placement
===============================

``tests/cases/layout_bad_bank.def`` is a small placed bank written for the
layout check: ``u_sram2`` stands R0 so that its pins face away from its
channel, one buffer and five row pieces lie inside macro halos, ``req_valid``
is on the west edge, a VDD strap runs on M7, and its one scan chain ends in no
port. ``make layout-check-case`` runs the check on it, which fails as it
must::

    FAIL utilization: 1.0% of 125 um2, target 54% within 2 points
    FAIL halos: 4 macros, 17 cells or rows inside a 2.0 um halo
    FAIL orientation: u_sram2.u_macro R0, not MY
    FAIL facing_pairs: ... u_sram2.u_macro pins west, u_sram3.u_macro pins west, channel 20.00 um
    FAIL pin_sides: 5 of 5 signal pins checked, wrong: req_valid on left M4
    FAIL routing_layers: signals M2-M6 (limit M6), supply on M6 M7 (limit M6), supply pins on
    FAIL scan_chains: 1 chains, 3 scan flops, longest 3 (limit 500), 0 off every chain, chain 0: 3 flops to no port
    layout check: 7 failed

A missing chain file stops the check with an error and exit status 1. The
check's channel test, which only the top has, was not given a bad case.
