Runs
====

One row per run that decided something. Slack figures are sign-off's at the
slow corner unless marked as the flow's own estimate. A DRC entry of
``router`` counts the router's own checker only; the KLayout deck was not run.

====  ==========================  ==========  =========  =========  =========  ========  ======  =================  ============================
run   stage reached               commit      WNS (ps)   TNS (ps)   hold (ps)  overflow  DRC     area (um2)         record
====  ==========================  ==========  =========  =========  =========  ========  ======  =================  ============================
R01   synthesis, both lane counts 7be99ef     -81, -77   n/a        n/a        n/a       n/a     26,340 / 20,918    r01_lane_count.rst
R02   GDS, partial sign-off       06283ea*    -725       -725       -125       0         router  15,806 cells,      r02_first_full_pass.rst
                                                                                                 39,329 die
====  ==========================  ==========  =========  =========  =========  ========  ======  =================  ============================

``*`` The R02 layout was built from the RTL of that commit with flow scripts
that were committed later, so it does not rebuild exactly from one commit.
