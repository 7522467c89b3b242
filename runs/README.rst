========
Runs
========

Each run that decided something is listed below with its stage, its figures at
the slow corner and its record. Timing at placement uses ideal clocks and
placement parasitics, with scan flops, clock gates, 5% derates and the
specification's uncertainty. Hold is not repaired before the clock tree, so the
hold column shows the unrepaired figure.

==== ========== ================================ ================= ========= ========= ========= ======== ===== =================
Run  Commit     Level and change                 Stage reached     WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Cell area (um2)
==== ========== ================================ ================= ========= ========= ========= ======== ===== =================
R1   (before    gadwall_channel, stock placement global route      not read  not read  not read  1,124    -     not read
     3142e5a)                                    (trial)
R2   3142e5a    gadwall_channel, bank fences     detailed place    -0.08     -1.60     -0.68     0        -     308,131
                and east column                  (trial GR)
R3   2a48221    gadwall, first placement         detailed place    -0.013    -0.013    -0.42     -        -     221,154
R4   3142e5a    gadwall, placed against views    detailed place    -0.74     -1.40     not read  -        -     not read
                of the resized partition (CI)
R5   e13fd18    gadwall, clock trunk, tree and   clock tree and    +0.070    0         +0.032    -        -     not read
                repair (estimates)               repair
R6   e13fd18    gadwall, placement with its own  detailed place    -0.20     -4.94     not read  -        -     not read
                scan chains (CI)
R7   b7cf71a    gadwall_channel, tree, reset     GDS, whole        -0.525    -8.44     +0.048    0        0     363,669
                tree, route, fill, views         sign-off
R8   191e364    gadwall_channel, clock gates     GDS, views        -0.196    -         -0.006    0        0     not read
                retapped, banks on own buffers   (flow's
                                                 extraction)
R9   cf00a5c    gadwall_channel, clocks on       GDS, whole        -0.842    -         +0.034    0        0     365,010
                Metal4-5, scan_out gated         sign-off
R10  92a957a    gadwall_channel, balance on      route repair      -         -         -         -        72    -
                extracted wires (stopped)
R11  46cc763    gadwall_channel, ECO on R9's     GDS, whole        -0.127    -0.20     +0.052    0        0     369,597
                routed database                  sign-off (OPEN)
R12  791de36    gadwall, routed against the      GDS, whole        -2.673    -16.69    -0.096    0        12    not read
                partition views of R9            sign-off (FAIL)
R13  1f23409    gadwall_channel from a clean     GDS, whole        -0.091    -0.18     +0.050    0        0     not read
                checkout, SPEF at sign-off's     sign-off (FAIL,
                capacitance, clock pin buffers   stale rows)
R14  829d812    gadwall_channel, ECO with        GDS, whole        +0.047    0         +0.050    0        0     366,088
                buffers beside slow gates        sign-off (PASS)
R15  fa99306    gadwall from a clean checkout    GDS, whole        -2.082    -225.3    -0.095    0        0     322,894
                against R14, row and SRAM        sign-off (FAIL)
                keep-outs, repeated clk_mem
                branch, balanced branches
R16  e913672    gadwall against R14's views:     GDS, sign-off     +0.074    0         +0.065    0        -     404,790
                layer RC, wire limits, regions,  without drc and
                ECO stage (old sequencer)        RTL checks
R17  7a254af,   both levels by make signoff      GDS, whole        +0.051 /  0         +0.050 /  0        0 /   366,099 /
     03b19f9    from a clean checkout            sign-off          +0.142              +0.042             5     404,319
                (partition / top)                (PASS / FAIL)
R18  9adc9c4    gadwall: R17's build with the    GDS, sign-off     +0.142    0         +0.040    0        -     see R19
                ECO's routing without rules and  stopped before
                clock-pin buffers                drc
R19  329170d    gadwall: R18 with every flop     GDS, whole        +0.150    0         +0.036    0        0     404,488
                of an over-limit clock net       sign-off
                behind its buffer                (OPEN)
R20  4d4110e    gadwall_channel trial: tree for  GDS, whole        +0.062    0         +0.050    0        0     371,317
                the slew limit, ECO late round   sign-off (FAIL:
                                                 rebuilt, record)
R21  4d4110e    gadwall trial against R20's      GDS, timing and   +0.230    0         +0.049    0        -     368,880
                early views: corridor at the     layout groups
                crossing limit                   (PASS)
R22  4d4110e    both levels by make signoff      GDS, whole        +0.062 /  0         +0.050 /  0        0 /   371,317 /
                from a clean checkout            sign-off          +0.221              +0.053             fail  369,100
                (partition / top)                (FAIL / FAIL)
R23  e6bcfb7    gadwall: R22's build with the    GDS, whole        +0.221    0         +0.053    0        0     369,100
                ECO run again and open nets      sign-off
                routed again                     (release run:
                                                 mutants only)
R24  1342628    gadwall: R22's build from the    GDS, sign-off     +0.105    0         +0.023    0        -     354,600
                tree on, buf_4 and buf_8 tree,   without drc
                gates aimed at 1.60 ns           (FAIL: routing)
R25  9c280ee    both levels by make signoff      GDS, whole        +0.062 /  0         +0.050 /  0        0 /   371,317 /
                from a clean checkout: R24's     sign-off          +0.105              +0.023             0     354,605
                tree, router's checker after     (PASS / OPEN:
                the top's ECO (partition / top)  mutants only)
R26  d5054e2    gadwall: R25's build from the    GDS, trunk        not read  -         not read  0        0     see R25
                ECO on, the trunk's rule nets    report (FAIL:
                routed again under their rule    block skew)
R27  ebd2738    both levels by one make signoff  partition views   not read  -         not read  0        0     not read
                from a clean checkout: views     (stopped)
                before the sign-off runs
R28  5a79d28    both levels by one make signoff  GDS, whole        -0.017 /  -0.017 /  +0.050 /  0        0 /   371,273 /
                from a clean checkout, views     sign-off (FAIL:   +0.105    0         +0.023             0     354,605
                before the sign-off runs         slack / FAIL:
                (partition / top)                levels; rebuilt
                                                 passed at both)
R29  41194e3    gadwall_channel by make signoff  ECO (stopped)     not read  -         not read  0        0     not read
                at a path as long as R25's
R30  4d3d321    gadwall_channel: the ECO's       ECO, views        +0.066    0         +0.050    0        0     not read
                sessions in a fixed folder, at   (flow's own
                three places                     figures)
R31  4d3d321    both levels by one make signoff  GDS, whole        +0.066 /  0         +0.050 /  0        0 /   371,317 /
                from a clean checkout, ECO in    sign-off (PASS /  +0.105              +0.023             0     354,605
                a fixed session (partition /     OPEN: mutants
                top), release 1.0.1              only)
R32  f9dd905    gadwall_eco: record interrupt    GDS, whole        +0.107    0         +0.023    0        0     355,479
                ECO on the released top, on a    sign-off (OPEN:
                copy of R25's build              mutants only)
R33  1bd3de5    gadwall_eco: the ECO on release  GDS, views,       +0.107    0         +0.023    0        0     355,479
                1.0.1's partition, at two paths, whole sign-off
                its views                        (OPEN: mutants
                                                 only)
R34  69fe6df    both levels and the ECO by one   GDS, whole        +0.066 /  0         +0.050 /  0        0 /   371,317 /
                make signoff from a clean        sign-off (PASS /  +0.105 /            +0.023 /           0 /   354,605 /
                checkout, release 1.1            OPEN / OPEN:      +0.107              +0.023             0     355,479
                (partition / top / ECO)          mutants only)
R35  955d2e4    both levels with spare islands   GDS, whole        +0.096 /  0 /       +0.048 /  0        0 /   not read
     (tree)     in the working tree (partition / sign-off (FAIL:   -0.001    -0.001    +0.032             0
                top)                             views / FAIL:
                                                 slack, slew)
R36  4ee93eb    both levels in a clean clone,    GDS, whole        +0.097 /  0         +0.048 /  0        0 /   378,709 /
                make signoff from 4ee93eb,       sign-off (PASS /  +0.074              +0.035             0     364,783
                release 1.2 (partition / top)    FAIL: lvs and
                                                 levels, run ahead
                                                 of the
                                                 partition's
                                                 verdict)
R37  7110396    gadwall: R36's build signed off  GDS, whole        +0.074    0         +0.035    0        0     364,783
                again after the partition's      sign-off (OPEN:
                verdict, release 1.2             mutants only)
R38  (tree)     gadwall_eco: COMMAND_IGNORED on  GDS, sign-off     +0.071    0         -0.152 /  0        0     as R37
                the spares, builds of the        of slack, equiv,                      +0.035
                working tree; trunk rule stage   frozen and goals
                (13 markers, left out)
R39  3e6a2e8    both levels of release 1.2 and   GDS, whole        +0.097 /  0         +0.048 /  0        0 /   378,709 /
                release 1.2.1's change by make   sign-off (PASS /  +0.074 /            +0.035 /           0 /   364,783 /
                signoff on R36's release 1.2     OPEN / FAIL:      +0.071              +0.035             0     364,783
                stages (partition / top / ECO)   faults, a stale
                                                 fault patch)
R40  48d4263    R39 again from the fixed         GDS, whole        +0.097 /  0         +0.048 /  0        0 /   378,709 /
                commit, release 1.2.1            sign-off (PASS /  +0.074 /            +0.035 /           0 /   364,783 /
                (partition / top / ECO)          OPEN / OPEN:      +0.071              +0.035             0     364,783
                                                 mutants only)
R41  a01c455    gadwall_channel with release     detailed route    not read  -         not read  -        -     not read
                1.2's tree (banks 0.734 ns       (stopped)
                from the flops)
R42  51ac0b0    gadwall_channel, banks within    GDS, sign-off     +0.078 /  -         +0.048    0        0     not read
                the skew; top against its views  (FAIL: slack) /   -0.636
                                                 top global route
                                                 (stopped)
R43  92810e2,   gadwall_channel ECO; gadwall,    GDS (partition);  +0.108 /  0 /       +0.051 /  0        0     not read
     4d725b8    packer word without a clear      GDS (top, flow's  -0.715    -2.261    +0.028
                                                 figures)
R44  0c3de88    gadwall_channel, sign-off of     GDS, whole        +0.1085   0         +0.0513   0        0     388,075
                release 1.3                      sign-off (PASS)
R45  747a9e8    gadwall: region members inside   GDS, whole        +0.0221   0         +0.0186   0        0     366,614
                their regions (islands 4 and 5,  sign-off (OPEN:
                packer detours)                  mutants only)
R46  (tree)     gadwall trial: top leaves aimed  GDS (flow's       +0.184    0         +0.017    0        0     not read
                0.17 ns ahead (block skew        figures, not
                0.773 ns, gates 1.475 ns)        taken)
R47  5fdb38e    gadwall: R45 with a delay cell   GDS, whole        +0.0221   0         +0.0186   0        0     366,629
                for flat hold, release 1.3       sign-off (OPEN:
                                                 mutants only)
R48  f2021c2    gadwall_channel: R44 rebuilt on  GDS, whole        +0.1085   0         +0.0513   0        0     388,075
                a new machine, same digests      sign-off (PASS)
R49  (trunk)    gadwall trial: gates at 1.65 ns, detailed route    not read  -         -         0        4     not read
                leaf cap (block skew 0.805 ns    (4 shorts,
                on the estimate)                 stopped)
R50  (trunk)    gadwall trial: a tap for each    GDS (flow's       +0.152    0         -0.005    0        0     not read
                run of ungated flops (block      figures, not
                skew 0.532 ns estimate, 0.843    taken)
                ns routed; insertion 5.130 ns)
R51  (guards)   gadwall: a diode beside every    global route      not read  -         -         3        -     not read
                hardened block pin and port load (GRT-0116,
                                                 stopped)
R52  e8b0fd8    gadwall: port loads within 20 um GDS, whole        +0.0851   0         +0.0511   0        0     374,476
                of their port left out (strict   sign-off (OPEN:
                antennas: two nets over)         mutants only)
R53  (guards)   gadwall trial: SRAM clock pins   ECO (DRT-0206,    not read  -         -         0        0     not read
                guarded, far diodes taken out    stopped)
R54  (eco)      gadwall trial: SRAM clock        GDS (strict       not read  -         -         0        0     not read
                diodes, far diodes off 138       antennas: one
                short nets                       new net over)
R55  bccce91    gadwall: SRAM clock diodes alone GDS (strict:      not read  -         -         0        0     not read
                                                 rb_in[10] over,
                                                 sign-off stopped)
R56  8f6cba6    gadwall: far diodes off seven    GDS, whole        +0.0851   0         +0.0355   0        0     374,432
                nets with two diodes each        sign-off (OPEN:
                (strict antennas: none over)     mutants only)
==== ========== ================================ ================= ========= ========= ========= ======== ===== =================

The records are r1_r2_channel_place.rst, r3_r4_top_place.rst and r5_top_cts.rst.
R6 is the CI run of the top flow that R5 continues; its placement is recorded in
r5_top_cts.rst. R7 is recorded in r7_channel_route.rst, R8 to R11 in r8_r11_channel_closure.rst,
R12 in r12_top_route.rst, R13 to R15 in r13_r15_closure.rst, R16 to R19 in
r16_r19_closure.rst, R20 to R24 in r20_r23_closure.rst, R25 in
r25_release.rst, R26 to R29 in r26_r28_release_1_0_1.rst, R30 and R31 in r30_r31_release_1_0_1.rst, R32 in
r32_record_interrupt_eco.rst, R33 and R34 in r33_r34_release_1_1.rst, R35 and R36 in
r35_r36_release_1_2.rst, R37 to R40 in r37_r39_release_1_2_1.rst, R41 to R47 in
r41_r47_release_1_3.rst, R48 to R50 in r48_r50_trunk_trial.rst (with the
trial's trunk changes in r50_trunk_trial.patch), and R51 to R53 in
r51_r53_antenna_guards.rst (with R53's changes in r53_guard_trial.patch), and
R54 to R56 in r54_r56_antenna_eco.rst.
top_place.png shows the placed top of R56 (the placement of R45, R47 and R52), and top_route.png the routed top of R56 and channel_route.png the
routed partition of R44, drawn by the commands of make pictures (scripts/layout_map.py)
with the units in colour, the SRAMs, the regions, the clock trunk, the spare
islands in yellow and the ten worst setup paths. eco_spares.png shows the
control region of R40's release 1.2.1 top with the twelve used spares in
yellow (make eco-picture). channel_place.png is a small
view of R2's placed partition.

Release 1.3's draw (R45, R47) catches 24 of 30 over all modules and 18 of 20 in control logic; its survivors are listed in signoff/pending. Mutants of the bench, run by signoff in R17 and again in R22, R23, R25, R28, R31 and R34, catch 25 of 30 over all modules
against a bar of 26, and 18 of 20 in control logic against 14. The five
survivors of the all-modules draw are proved to change nothing at the block's
ports by tests/formal (make formal, run in CI), so no bench run can catch them.
