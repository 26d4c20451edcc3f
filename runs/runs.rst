.. ============================================================================
.. runs.rst: table of layout and synthesis runs
.. ============================================================================

==================
Narberth-GCE runs
==================

1 Table
=======

Each run that decided something is listed in the following table, with
the commit of its sources. Slacks are at the slow corner with 5% derates
and 0.22 ns setup uncertainty. Placed timing uses ideal clocks and
estimated wires. Area counts standard cells and the 18 macros.

==== ==========  =====  =============  ========  =========  =======  ========  =====  =========================  =========================
Run  Commit      LANES  Stage reached  WNS (ns)  TNS (ns)   Hold     Overflow  DRC    Area                       Record
==== ==========  =====  =============  ========  =========  =======  ========  =====  =========================  =========================
R01  3b07f90     4      synthesis      -2.99 e   -6,457 e   n/a      n/a       n/a    5.211 mm2, 294,065 cells   first synthesis    
R02  3b07f90     4/2/1  synthesis      -0.78 e   n/a        n/a      n/a       n/a    5.574/5.332/5.211 mm2      first synthesis    
R03  3b07f90     1      placement      -1.899    -5,166     n/a      n/a       n/a    9.37 mm2 die, 64.7% util   first placement    
R04  3b07f90     4      bench          n/a       n/a        n/a      n/a       n/a    n/a                        workload mix    
R05  916f6b6     1      placement      +0.418    0          n/a      n/a       n/a    8.055 mm2 die, 64.0% util  area cuts placement    
R06  c492263     1      placement      +0.418    0          n/a      n/a       n/a    8.055 mm2 die              CI trial
R07  2727e69+    1      global route   -3.069    -30.0      -0.036   42        n/a    8.055 mm2 die, 71% util    first route
R08  ae4168d     1      detail route   -1.610    -8.10      +0.062   2         0      8.055 mm2 die, 71% util    first route
R09  9b2d76c     1      routed repair  +0.087    0          +0.100   n/a       0      8.055 mm2 die, 70% util    first route
R10  e6c60ce     1      routed repair  +0.257    0          +0.074   n/a       0      8.055 mm2 die, 72% util    first route
R11  306c0ac     1      routed ECO     +0.106    0          +0.105   34        0      8.055 mm2 die, 76% util    eco r11
R12a 58006e9+    1      global route   -2.775    -37.7      -0.007   44        n/a    8.055 mm2 die, 71% util    route trials r12
R12b 58006e9+    1      global route   -1.389    -43.9      -0.271   49        n/a    8.055 mm2 die, 70% util    route trials r12
R12c 58006e9+    1      global route   -6.136    -57.2      -0.134   17        n/a    8.055 mm2 die, 70% util    route trials r12
R13a a64cb41     1      global route   -3.515    -43.3      +0.099   24        n/a    8.055 mm2 die, 70% util    layout r13 r14
R13b a64cb41+    1      clock tree     n/a       n/a        n/a      n/a       n/a    8.055 mm2 die              layout r13 r14
R13c a64cb41+    1      clock tree     n/a       n/a        n/a      n/a       n/a    8.055 mm2 die              layout r13 r14
R14a 9af0cfe+    1      global route   -3.585    -332.7     -1.053   658       n/a    6.437 mm2 die, 68% util    layout r13 r14
R14b 9af0cfe+    1      global route   -1.552    -41.8      -0.048   42        n/a    6.437 mm2 die, 69% util    layout r13 r14
R14c eed8dcd     1      routed ECO     -1.148    -452.2     +0.109   133       0      6.437 mm2 die, 72% util    layout r13 r14
R14d eed8dcd+    1      global route   n/a       n/a        n/a      failed    n/a    6.437 mm2 die              layout r13 r14
R15  f4766a8     1      routed ECO     +0.172    0          +0.111   0         0      6.437 mm2 die, 75% util    layout r15
R16  196db23     1      routed ECO     +0.106    0          +0.114   0         0      6.437 mm2 die, 70% util    layout r16
E1   b340309     1      gce_eco ECO    +0.081    0          +0.111   n/a       0      6.437 mm2 die, 75% util    functional eco e1
E2   710d29b     1      gce_eco ECO    +0.029    0          +0.114   n/a       0      6.437 mm2 die, 70% util    functional eco e1
R17a 925d5eb+    1      global route   +0.229    0          +0.099   0         n/a    6.437 mm2 die, 69% util    layout r17       
R17b 925d5eb+    1      routed ECO     +0.109    0          +0.110   0         0      6.437 mm2 die, 70% util    layout r17       
R17c 925d5eb+    1      routed ECO     +0.106    0          +0.115   0         0      6.437 mm2 die, 72% util    layout r17       
R17d 925d5eb+    1      global route   +0.335    0          +0.098   0         n/a    6.437 mm2 die, 69% util    layout r17       
R17  10c2e24     1      routed ECO     +0.106    0          +0.115   0         0      6.437 mm2 die, 72% util    layout r17       
E3   10c2e24     1      gce_eco ECO    +0.106    0          +0.114   n/a       0      6.437 mm2 die, 72% util    functional eco e1
E4   e986998     1      gce_eco ECO    +0.106    0          +0.114   n/a       0      6.437 mm2 die, 72% util    functional eco e4
R18a 32dac44+    1      routed ECO     +0.208    0          +0.101   n/a       0      6.437 mm2 die, 68% util    layout r18
R18b 4ee4e9f     1      routed ECO     +0.189    0          +0.096   n/a       0      6.437 mm2 die, 68% util    layout r18
R18c 4ee4e9f+    1      routed ECO     +0.183    0          +0.099   n/a       0      6.437 mm2 die, 68% util    layout r18
R18d 8c855e7     1      routed ECO     +0.183    0          +0.100   0         0      6.437 mm2 die, 68% util    layout r18
R18e dd3a0a1     1      routed ECO     +0.207    0          +0.104   0         0      6.437 mm2 die, 68% util    layout r18
R18f dd3a0a1+    1      routed ECO     +0.183    0          +0.099   n/a       0      6.437 mm2 die, 68% util    layout r18
E5   3ce67ca     1      gce_eco ECO    +0.204    0          +0.104   n/a       0      6.437 mm2 die, 68% util    functional eco e5
R19  d920ec6     4/2/1  bench          n/a       n/a        n/a      n/a       n/a    n/a                        lanes throughput
R20  36e6070     1      routed ECO     +0.188    0          +0.094   0         0      6.437 mm2 die, 69% util    clock tree r21
R21a 6ca2032+    1      routed ECO     +0.196    0          +0.031   0         0      6.437 mm2 die, 68% util    clock tree r21
R21b 1f3111a+    1      routed ECO     +0.196    0          +0.085   0         0      6.437 mm2 die, 68% util    clock tree r21
R21c bec2063     1      routed ECO     +0.201    0          +0.089   0         0      6.437 mm2 die, 68% util    clock tree r21
R22  dca0995     1      routed ECO     +0.201    0          +0.089   0         0      6.437 mm2 die, 68% util    layout r22
E6   a87ce0a     1      gce_eco ECO    +0.174    0          +0.089   n/a       0      6.437 mm2 die, 68% util    functional eco e6
R23  05027f7     4/2/1  bench          n/a       n/a        n/a      n/a       n/a    n/a                        reorder write queue
R24a a61d915     1      routed ECO     +0.194    0          +0.059   0         0      6.437 mm2 die, 68% util    layout r24
R24b 0ae3b5a     1      routed ECO     +0.223    0          +0.070   0         0      6.437 mm2 die, 68% util    layout r24
R24  2d467ac     1      routed ECO     +0.205    0          +0.063   0         0      6.437 mm2 die, 68% util    layout r24
E7   7c51ecf     1      gce_eco ECO    +0.192    0          +0.063   n/a       0      6.437 mm2 die, 68% util    functional eco e7
==== ==========  =====  =============  ========  =========  =======  ========  =====  =========================  =========================

Figures marked e are the synthesis tool's own estimate of the layout. Hold
is not judged before the clock tree. From R07 on, slacks are the flow's
own, at the slow and fast corners on one nominal RC set (R07 on global
routes, R08 to R10 on the routed extraction, R11 at the RC corners of
its ECO stage with the kit's via resistances, R12a to R12c on global
routes); sign-off's figures are in
the sign-off records. R11's overflow is counted after the repair on
global routes. Overflow counts gcell edges with more wires than free
tracks after the global route, and DRC the router's violations. R07 ran
the flow of 2727e69 with the settings that its record gives, and R12a to
R12c the flow of 58006e9 with the changes that theirs gives (+); none of
these was taken into the flow. R13a ran R11's placement with the scan
order of a64cb41, R13b and R13c its tree with leaf spans of 150 and 300 um,
R14a and R14b the netlist of 9af0cfe without and with the channel
blockage, and R14d a region for the reorder logic (+); R14c is the flow of
eed8dcd. R16's five placement trials and three retune trials are in its
record. TNS of R13a and R14a to R14c is at the end of the global-route
stage for R13a, before its repair for R14a, and at the end for R14b and
R14c. E1 is the functional ECO of ``gce_eco`` on the routed database of R15,
timed at the RC corners of R15's last stage, and E2 the same ECO on R16,
the database that gce_eco's sign-off reads, with the stage script of
97aca71 (record section 6).
R17a to R17d ran the tree stage from R16's placement with the flow of
925d5eb and the clock tree builder's skew bound of their record (+); R17b
and R17c went on to the routed ECO stage in scratch folders, and R17 is
the whole flow of 10c2e24, whose tree and global route repeat R17c.
E3 and E4 are the ECO of ``gce_eco`` on R17: E3 with a patch searched in
the build and one repair round, E4 with the committed patch and a second
repair round on the extracted wires.
R18a to R18f are whole builds that remove the causes of R17's hold
buffers, each with the change of its record over the one before (+: with
an edit of the record that was not committed as such); their slacks are
the routed ECO stage's at the RC corners, R18a's to R18c with the
constraints read before the SPEF, and from R18a on with the Liberty that
sign-off reads. R18 is R18e. E5 is the ECO of ``gce_eco`` on R18.
R21a to R21c are whole builds from the tree stage on the placement of
R20, the current RTL with R18's flow, each with the change of its record
over the one before (+: the code of the commit, with other comments).
R21 is R21c. R22 is R21 with a port buffer put back in the routed ECO
stage, and E6 the ECO of ``gce_eco`` on R22. R24a and R24b are whole
builds of two forms of the RTL change of their record, and R24 is R24b's
netlist with a higher padding cap in the detailed placement stage. E7 is
the ECO of ``gce_eco`` on R24.

2 CI trial
==========

R06 ran ``make ci`` through the CI entry point in a clean clone of commit
c492263, with an empty home folder. It took 40 min 49 s. The steps and
their times are given in the following table.

====================  ======  ========
Step                  Result  Time (s)
====================  ======  ========
signoff_ci            fail    1,289
check_floorplan_bad   pass    1
sim                   pass    41
detail_place          pass    294
picture               pass    12
equivalence           open    1,792
early                 pass    284
check_floorplan       open    18
====================  ======  ========

The sign-off lane failed only on the mutant bar for all modules (24 of 30
against 26). The testbench then made every context do deep work after
long source pauses and checked the window against an unfinished frame
(commit df5ff82). The mutation check there caught 27 of 30 over all
modules and 16 of 20 in control logic. The three survivors are the list
count of context 4, the upper clamp of the radial scale (flipping bit 5
cannot move the value across 262,143) and a context's last-of-frame flag
without reset (loaded at every allocation). The equivalence check
ended without an answer and the outline stayed at 8.055 mm2, both accepted
under their pending rows. The placed figures equal R05.
