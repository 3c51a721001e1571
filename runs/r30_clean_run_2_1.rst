..
   ============================================================================
   r30_clean_run_2_1.rst
   make signoff of release 2.1 from a clean checkout: both configurations
   signed off
   ============================================================================

==========================================================================
r30 Clean run of release 2.1: SIGNOFF PASS at 941 ps and at 800 ps
==========================================================================

1 Run
=====

Commit 4065fad was cloned beside the locked limits into ``/work/r30``, with
an empty ``build/``, and ``make signoff SIGNOFF_JOBS=8`` ran there with
``--record``. It synthesized the 2.0 RTL and built the 2.0 layout, made the
patched copy, listed the changed end points, ran the ECO stage on the final
2.0 database, wrote the GDS, views and picture of the ECO layout, and
synthesized the patched RTL last, in about 3 minutes for the two layouts and
5 minutes in all before sign-off. It then ran
``signoff/echo_slice_eco2.toml`` (941 ps, about 24 minutes with the planted
faults) and ``signoff/echo_slice_eco2_1250.toml`` (800 ps, about
18 minutes), printed the slack of the changed registers, and ran the scan
shift, the four-state reset, the targets at both periods and the spare
check on the ECO layout. The whole run took 48 minutes.

The ECO layout is byte for byte that of runs r28 and r29 (GDS
5e348cff5248033a...), and so is the picture. The views equal
``handoff/2.1``.

2 Result
========

::

   SIGNOFF PASS echo_slice-eco2: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS echo_slice-eco2-1250: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains, 10039 flops
   PASS zero u_csr_port.ctrl_head  0 after both resets acted
   PASS zero u_scatter_ingest.draining  0 after both resets acted
   RESET SIM PASS: every control output is known once the resets have acted
   TARGETS PASS (941 ps and 800 ps)
   SPARES CHECK PASSED: 490 cells in 35 groups, reach 26.9 um

The main configuration's lock, frozen (base layers, pins, pin order and
outline against the 2.0 layout), goals (0 cells added, removed, resized and
moved, 32 nets rerouted against at most 200), equiv against the synthesis of
the patched RTL, rtl, rebuilt (4 of 4), faults (10 of 10) and mutants (30 of
30, and 19 of 20 in control) passed. The second configuration met its goal
of a period of at most 0.800 ns, and its bench and power workload ran
``cfg_clk`` at 10 ns. Each configuration wrote its 16 figures into
``runs/signoff.csv``. The spare check named the 13 spares that the fix used
and found the other 477 unchanged.

3 Figures
=========

============================== ===================== =====================
Figure                         941 ps                800 ps
============================== ===================== =====================
Setup WNS at SS, FF            +154.7 ps, +272.4 ps  +13.7 ps, +131.4 ps
Hold WNS at SS, FF             +28.5 ps, +8.9 ps     +28.5 ps, +8.9 ps
Power on the workload          52.7 mW               59.3 mW
Macros                         34.0 mW               37.0 mW
Drop, VDD                      0.671% (4.70 mV)      0.760% (5.32 mV)
Drop, VSS                      0.693% (4.85 mV)      0.775% (5.42 mV)
Coverage, lines and branches   99.8%, 99.6%          99.8%, 99.6%
DRC, default draw              0 beyond stock rules  0 beyond stock rules
============================== ===================== =====================

The default draw found 131,142 stock markers, which sign-off does not judge.
The slack of the changed registers (``make eco-slack``):

=========================== ============ ============ ==========
Register                    Setup, SS,   Setup, SS,   Hold, FF
                            941 ps       800 ps
=========================== ============ ============ ==========
``draining``                +281.5 ps    +140.5 ps    +51.1 ps
``in_valid``                +170.5 ps    +29.5 ps     +27.1 ps
``in_last``                 +186.0 ps    +45.0 ps     +25.4 ps
``ctrl_head``               +201.0 ps    +60.0 ps     +63.3 ps
``csr_rdata[13]``           +768.2 ps    +627.2 ps    +41.7 ps
=========================== ============ ============ ==========

Against 2.0 (run r22), setup at FF rose by 0.3 ps at both periods, the VSS
drop fell by 0.001 point at 941 ps, and the 800 ps workload, now with
``cfg_clk`` at 10 ns, took 59.3 mW for 58.9 and dropped 0.775% for 0.772%.
Every other timing figure is that of 2.0.
