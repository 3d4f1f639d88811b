Run 02: first routed design and first whole sign-off run
=========================================================

The design of run 01 (HB1_TAPS = 47, stream head register) was taken through global and detailed routing, an
ECO stage on extracted parasitics, fill and the GDS merge, and then through one whole run of the sign-off
command in func, shift and capture at the slow and fast corners. The layout stages took 4 minutes on 4 threads
(detailed routing 63 s), the sign-off run 38 minutes on 8 cores.

During the sign-off run the layout was rebuilt once for a change of ``access_bridge`` (the reset flags leave it
as single state flops), so the checks that read the layout after the 23rd minute (electrical onward) saw that
second layout. Both layouts come from the same flow and settings.

Result
------

``SIGNOFF FAIL``: 21 checks passed. The layout checks and every timing check passed on the first run:

============ ======= =============================================================================
Check        Verdict Lines from the report
============ ======= =============================================================================
slack        PASS    66 of 66 items; setup slack 25.1 ps (func and capture, SS), hold 7.6 ps (shift, FF)
clocks       PASS    27 of 27; latency 240 ps (shift, SS), skew 20.7 ps, clock slew 27 ps
sdc          PASS    32 of 32
constrained  PASS    26 of 26
exceptions   PASS    3 of 3; 32 exceptions
routing      PASS    6 of 6; wire length 257,800 um, no router marker
drc, lvs     PASS    33,009 markers in 18 rules that stock blocks break too, not judged
power, ir    PASS    41.3 mW (31.6 mW of it the memories' stated 3 mW each); drop 0.78%
equiv, rtl   PASS    1,117 of 38,475 compare points rest on random cycles in rtl
structure    FAIL    unread inputs: the byte address bits s_axil_awaddr[1:0], s_axil_araddr[1:0]
crossings    FAIL    1,344 crossings in func and 1,392 in capture had no [[crossing]] entry
electrical   FAIL    port_buffers: scan_in[0], [1], [3], [4] meet logic with no buffer
bench        FAIL    tables, backpressure, resets, reset_tables, capture fail; no run toggles scan_clk
gatesim      FAIL    the runs above, and from random starts some runs judge outputs before reset
coverage,    ERROR   cannot run while a bench run fails
mutants
record       ERROR   no runs/signoff.csv yet
============ ======= =============================================================================

Diagnosis and fixes
-------------------

- structure: the register port decodes whole words only, so the two byte address bits are listed under
  ``[[allow]]`` with that reason.
- crossings: the drafts named the expected synchronizers, the FIFO words and the bridge's held request and
  response fields. They are now listed as synchroniser and qualified entries. The bridge's reset flags were
  decodes of its state registers ahead of their synchronizers, which can glitch while the state changes, so
  the flags now leave as single state flops. In capture the paths between the dsp registers and the register
  port, and from every chain's last flop to ``scan_out``, are listed as not captured.
- electrical: the stitch puts a buffer on every ``scan_in`` port, but timing repair in later stages removed
  five of them as idle buffers. They are now marked do-not-touch.
- bench and gatesim: the failures are under diagnosis between testbench and RTL. Part of the gatesim failures
  come from the bench reading outputs before reset has acted.
