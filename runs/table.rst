.. ------------------------------------------------------------------
.. table.rst      Table of runs
.. ------------------------------------------------------------------

The runs are listed in the following table. Slack is in ns, at the slow
corner for setup and WNS and at the fast corner for hold, once a clock
tree exists (before it, hold is read with ideal clocks). Area is the
standard-cell area in um2.

===== ========= ================ ======== ====== ======== ========= ===== ========== =========
Run   Level     Stage reached    WNS      TNS    Hold     Overflow  DRC   Area       Commit
===== ========= ================ ======== ====== ======== ========= ===== ========== =========
001   both      synthesis        n/a      n/a    n/a      n/a       n/a   n/a        69a5ff5
010   atr_corr  GDS              +0.300   0      +0.117   0         0     265,962    976248b
011   atr_corr  sign-off         +0.267   0      +0.131   0         0     265,962    976248b
030   atr_chip  placement        +0.322   0      -0.702   n/a       n/a   608,662    005b161
===== ========= ================ ======== ====== ======== ========= ===== ========== =========

Run 010 and 011 used the flow files committed later in ca0102b on top of
976248b.
