Runs
====

One row per run that decided something. Slack figures are sign-off's at the
slow corner unless marked as the flow's own estimate. A DRC entry of
``router`` counts the router's own checker only; the KLayout deck was not run.

===  ===========================  ========  ========  ========  =========  ========  ======  ===============  ========================
run  stage reached                commit    WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC     area (um2)       record
===  ===========================  ========  ========  ========  =========  ========  ======  ===============  ========================
R01  synthesis, both lane counts  7be99ef   -81, -77  n/a       n/a        n/a       n/a     26,340 / 20,918  r01_lane_count.rst
R02  GDS, partial sign-off        06283ea*  -725      -725      -125       0         router  15,806 cells,    r02_first_full_pass.rst
                                                                                             39,329 die
R03  GDS, sign-off without        d5f2fec*  +28.2     0         +18.4      0         0       15,892 cells,    r03_second_full_pass.rst
     function and logic checks              (shift              func,                        39,540 die
                                            -39.1)
R04  GDS, own reports             97700f4   n/a       n/a       n/a        n/a       n/a     105,867 placed   r03_second_full_pass.rst
R05  clean make signoff           63fb354   +28.4     0         -0.2 FF    0         0       109,028 placed,  r05_clean_rebuild.rst
                                                                                             40,739 die
R06  clean make signoff           095fa55   +20.4     0         +14.0 FF   0         0       119,752 placed,  r05_clean_rebuild.rst
                                                                                             40,739 die
R07  layout trials with the       4bc58bc,  +10.6     0         +11.7 FF   0         n/a     109,889 to       r07_hold_and_skew.rst
     routed ECO stage             9543594   (own)               (own)                        111,573 placed
R08  clean make signoff           0f3e242   +14.2     0         +11.0 FF   0         0       110,390 placed,  r08_closing_run.rst
                                                                                             40,739 die
R09  equivalence split at         76c6947   n/a       n/a       n/a        n/a       n/a     103,300 synth    r09_equivalence.rst
     the ADST8
R10  release make signoff         72ed993   +14.2     0         +11.0 FF   0         0       110,390 placed,  release_1.0.rst
                                                                                             40,739 die
R11  proof against the RTL        e48724e   n/a       n/a       n/a        n/a       n/a     103,200 synth,   r11_cut_proof.rst
     by cut points                                                                           110,394 final
R12  release make signoff         4f8578c   +14.2     0         +11.0 FF   0         0       110,390 placed,  release_1.0.1.rst
                                                                                             40,739 die
R13  layout trials, scan enable   887a8a6   +10.4     0         +11.2 FF   0         n/a     109,984 placed   r13_scan_enable.rst
     tree and hold cells                    (own)               (own)
R14  synthesis trials, register   cb38c95   n/a       n/a       n/a        n/a       n/a     92,638 to        r14_register_polarity.rst
     polarity and copies                                                                     103,204 synth
R15  make signoff of the R13      5c46755   +10.4     0         +11.2 FF   0         n/a     109,984 placed   r15_scan_enable_signoff.rst
     flow, stopped at hand-off              (own)               (own)
R16  clean make signoff after     9779578   +14.2     0         +11.0 FF   0         0       110,390 placed,  r16_head_signoff.rst
     release 1.0.1                                                                           40,739 die
R17  synthesis trials, registers  12de90f   n/a       n/a       n/a        n/a       n/a     99,285 to        r17_complement_registers.rst
     written as the complement                                                               103,204 synth
R18  layout trials, clock         d048344   +16.5     0         +8.2 FF    0         n/a     105,693 placed   r18_recovery_trials.rst
     gating and hold cells
R19  make signoff, stopped on     c23b99a   +17.0     0         +9.1 FF    0         n/a     105,935 placed   r19_closing_attempts.rst
     the RTL reader
R20  make signoff, stopped on     b852a11   n/a       n/a       n/a        0         n/a     103,518 placed   r19_closing_attempts.rst
     the bench
R21  layout, partial sign-off     f698d19   +19.7     0         +8.2 FF    0         n/a     105,053 placed   r19_closing_attempts.rst
R22  layout, partial sign-off     a9b75a8   +15.2     0         +8.3 FF    0         n/a     105,333 placed   r19_closing_attempts.rst
R23  layout, gate-level           a30309b   +10.5     0         +10.1 FF   0         n/a     103,850 placed   r19_closing_attempts.rst
     simulation                             (own)               (own)
R24  make signoff, stopped on     2a6ade0   +10.5     0         +10.1 FF   0         n/a     103,850 placed   r19_closing_attempts.rst
     the own clock skew                     (own)               (own)
R25  closing run of release 1.1   9d59e68   +16.1     0         +9.7 FF    0         0       103,682 placed,  r25_closing_run.rst
                                                                                             40,739 die
R26  release run of release 1.1   62a28c5   +16.1     0         +9.7 FF    0         0       103,682 placed,  release_1.1.rst
                                                                                             40,739 die
R29  closing run of release 1.2   29dc7cc   +15.2     0         +9.7 FF    0         0       103,654 placed,  r29_closing_run.rst
                                                                                             40,739 die
R30  clock gate reset probe       cfe6512   n/a       n/a       n/a        n/a       n/a     n/a              r30_gate_reset_probe.rst
R31  release make signoff         257ef78   +15.2     0         +9.7 FF    0         0       103,654 placed,  release_1.2.rst
                                                                                             40,739 die
R32  layout, sign-off timing      4f5bd3a   +14.7     0         +9.3 FF    0         n/a     104,013 placed   r36_closing_run.rst
     and stage-use report
R33  make signoff, stopped on     185d9f5   n/a       n/a       n/a        0         n/a     104,013 placed   r36_closing_run.rst
     the bench and crossings
R34  layout, crossing check       c5f5b95   n/a       n/a       n/a        0         n/a     104,320 placed   r36_closing_run.rst
R35  make signoff, stopped on     8acce7e   n/a       n/a       n/a        0         n/a     103,791 placed   r36_closing_run.rst
     the crossing check
R36  make signoff, failed        10f6004   +20.2     0         +9.6 FF    0         0       103,787 placed,  r36_closing_run.rst
     gatesim and exceptions                                                                  40,739 die
R37  make signoff, stopped        8ea4b1e   n/a       n/a       n/a        0         n/a     103,791 placed   r36_closing_run.rst
     in sign-off
R38  make signoff of the head,    2f49f51   +20.2     0         +9.6 FF    0         0       103,787 placed,  r36_closing_run.rst
     own checks stopped                                                                      40,739 die
R39  closing run of the head,     22f5231   +20.2     0         +9.6 FF    0         0       103,787 placed,  r39_closing_run.rst
     SIGNOFF PASS; stand-in                                                                  40,739 die
     undecided, mended, R39b
     proofs passed (100a6fe)
===  ===========================  ========  ========  ========  =========  ========  ======  ===============  ========================

``*`` The R02 and R03 layouts were built from the RTL of that commit with
flow scripts that were committed later, so they do not rebuild exactly from
one commit.

The placed counts of R32 to R35 and R37 are the flow's own count after the
routed ECO, which reads 4 cells more than sign-off's on the same layout
(R36: 103,791 against 103,787).
