Runs
====

================= ================ ========== ========== ======== ======== ===== ================
Run               Stage reached    WNS (ps)   TNS (ps)   Hold     Overflow DRC   Standard cells
================= ================ ========== ========== ======== ======== ===== ================
channel_place_01  detailed place   +52.9      0          +0.6 ps  not run  -     2,783.9 um2
top_place_01      detailed place   -150.8     -455.3     not read not run  -     6,922.6 um2
================= ================ ========== ========== ======== ======== ===== ================

Slack is setup at SS in ``func`` with ideal clocks; hold is with ideal clocks at FF. Global
routing, and so overflow and DRC counts, were not run yet.
