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
031   atr_chip  clock tree       +0.323   0      +0.100   n/a       n/a   n/a        a4848d8
032   atr_chip  GDS              +0.274   0      +0.100   173       0     n/a        a4848d8
033   atr_chip  sign-off, part   +0.127   0      +0.037   n/a       n/a   n/a        a4848d8
012   atr_corr  sign-off         +0.311   0      +0.143   0         0     271,407    46fd3d8
034   atr_chip  sign-off, part   -0.844   n/a    n/a      n/a       n/a   n/a        4766811
035   atr_chip  sign-off         +0.272   0      +0.093   0         0     737,430    6742936
036   atr_chip  sign-off         +0.336   0      +0.094   0         1     734,193    24acce6
037   atr_chip  sign-off         +0.336   0      +0.094   0         0     734,201    f26f56c
038   atr_chip  sign-off         +0.294   0      +0.098   0         0     736,732    364d2c5
039   both      release          +0.294   0      +0.098   0         0     736,732    a86d559
040   both      sign-off         +0.315   0      +0.095   0         0     773,148    474cb35
041   both      floorplan        n/a      n/a    n/a      n/a       n/a   617,380    c54c619
042   both      sign-off         +0.276   0      +0.096   0         0     753,530    fd98dd5
043   both      release          +0.276   0      +0.094   0         0     752,680    c4979cf
044   atr_chip  sign-off, part   n/a      n/a    n/a      0         0     n/a        c4979cf
045   both      release          +0.336   0      +0.103   0         0     762,496    c8516d5
046   atr_chip  ECO, sign-off    +0.238   0      +0.103   0         0     763,394    2c351f4
047   both      bench, mutants   n/a      n/a    n/a      n/a       n/a   n/a        3218be7
048   all       release          +0.238   0      +0.103   0         0     763,394    e8e1aff
049   both      GDS              +0.321   0      +0.087   0         0     768,228    b304a88
050   both      sign-off         +0.335   0      +0.104   0         0     768,228    aba08ad
051   both      release          +0.335   0      +0.104   0         0     768,228    5eb59e1
052   both      bench, mutants   n/a      n/a    n/a      n/a       n/a   n/a        6f92698
053   atr_chip  metal change     +0.335   0      +0.101   0         0     768,228    a3a5b94
054   both      sign-off         +0.229   0      +0.094   0         0     750,498    cbc37e4
055   both      release          +0.229   0      +0.094   0         0     750,498    a42808a
056   both      sign-off         +0.254   0      +0.075   0         0     763,864    0afca75
057   both      release          +0.254   0      +0.075   0         0     763,864    41e6921
===== ========= ================ ======== ====== ======== ========= ===== ========== =========

Run 010 and 011 used the flow files committed later in ca0102b on top of
976248b. Runs 031 to 033 used the flow files of a4848d8. The overflow of
run 032 counts gcell edges over the adjusted capacity at global routing;
detailed routing closed with no violation. From run 012 on, the area of
a sign-off run is the cell area that sign-off reports. Run 034 was
stopped in its DRC step.

Run 039 is the release run from a clean checkout; its chip layout is
identical to run 038's, and its figures are the chip's (the partition's
are those of run 012).

Run 040 is the first release 1.1 layout (partition at 78 rows, sign-off
figures of the chip; its partition gave +0.361 and +0.136 ns). Run 041
is the area recovery; its area is the chip's floorplan cell area with
flops at their scan twins.

Run 042's figures are the chip's sign-off at fd98dd5 (the partition's at
c54c619: +0.245 and +0.139 ns). Run 043 is the release run of release
1.1 from a clean checkout; its figures are the chip's (the partition's:
+0.245 and +0.139 ns, 276,660 um2).

Run 046 is the release 1.3 change on the final layout of release 1.2
(run 045 rebuilt), signed off under its own configuration atr_chip_eco;
its commit is that of the recorded figures, and its layout scripts are
those of 8488705.

Run 049 is the first release 1.4 layout, with the spare islands; its
figures are the chip's last layout stage before finish, and its area the
chip's standard-cell area at sign-off. Run 050 signs that layout off with
the figures recorded; the partition gave +0.280 and +0.140 ns. Run 051
is the release run of release 1.4 from a clean checkout. Run 052
ran the mutant checks and proofs on the release 1.4 RTL with the
testbench of 4856fb7 and the proofs of 6f92698.
Run 053 is release 1.5's metal-only change on the release 1.4 layout,
signed off at atr_chip_metal (figures of its recorded sign-off, layout
scripts as of ``a3a5b94``).
Run 054 is release 1.6, both levels built again from the mended RTL and
signed off with the figures recorded.
Run 055 is the release run of release 1.6 from a clean checkout.
Run 056 is release 1.7, the chip laid out again with its core ring loops
5 um apart and both levels signed off with the figures recorded; the
partition's layout and figures are those of run 054.
Run 057 is the release run of release 1.7 from a clean checkout.
