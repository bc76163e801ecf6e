======================================
DRC over every window of release 1.1
======================================

On ASAP7, sign-off's ``drc`` check runs the flow's KLayout deck on windows of the die, not on the whole block. The die of 209.628 x 150.930 um is divided into 21 columns and 16 rows, so a window is 9.98 x 9.43 um and the die has 336 of them. A run checks a fifth of them (68), drawn by its seed. Each window's GDS holds every shape that touches the window grown by 0.6 um, and only the markers that touch the window itself are counted. The draw leans towards windows with more signal wiring, so the windows over the macros are seldom drawn. Both release sign-offs ran at seed 0 and said so::

    note: the deck ran on 68 of the die's 336 windows; --seed draws others

Nothing in the records showed that the other 268 windows of either revision had been checked. We therefore ran the check alone with further seeds, so that every window of each revision would be checked at least once by a run that finished.

Layout and commands
===================

The GDS files and databases are those of release 1.1 in ``/var/cache/wbm-release``, built from a clean clone: the base at commit 999cb60, and the ECO revision on that base at commit f197832. Neither commit differs from fc7cc7f in the scripts that build the base, and f197832 differs from fc7cc7f only in documents and ``runs/``. The runs were made from a checkout of fc7cc7f whose ``build`` was linked to that folder. Nothing was built, and each run wrote only to its own output folder::

    signoff run signoff/wbm.toml --only drc --seed S -j 6 --out /var/cache/wbm-drccover/base-S
    signoff run signoff/wbm_eco.toml --only drc --seed S -j 6 --out /var/cache/wbm-drccover/eco-S

The runs went one at a time, each at 6 cores. The release sign-offs' own ``drc`` results (``signoff/full`` and ``signoff/eco`` in the release folder) count as the seed 0 runs, because their reports list the same GDS and database hashes as the files checked here (GDS ``591ecbed`` for the base and ``e88654a6`` for the ECO revision).

Placing a window
================

A run names its windows ``window0.gds`` to ``window67.gds`` in order of wiring, not of place. We read each window's place from its GDS with KLayout's Python module. The cut layers (V1 to V8) hold only shapes that touch the grown window, so the centre of their bounding box lies in the window's own square. Columns are counted from 0 at the west edge and rows from 0 at the south edge. In every run the 68 windows fell on 68 different squares.

Choosing the seeds
==================

Over the macros there is little signal wiring. In the predicted draws of seeds 1 to 20,000, each of the 76 least wired windows appears in fewer than 1% of the seeds (the rarest in 0.5%), so seeds taken at random would need several hundred runs to reach them all.

We therefore chose the seeds ahead with a script kept outside the repository. It predicts a seed's draw from the signal wiring in the DEF. Its prediction held for every window of 18 of the 20 base runs, and in each of the other two one window differed. From the predicted draws of seeds up to about 60 million we took, each time, the seed that added the most unchecked windows of the base. This gave 19 seeds beside seed 0, the first of them adding 59 windows and the last ones 3 to 5 each, nearly all over the macros. The prediction only picked the seeds. What counts below is the windows that the finished runs wrote, and no run was stopped.

The ECO revision changes the wiring so little that every seed drew the same windows in both revisions, apart from one window of seed 0. The ECO runs took the same seeds in another order. The first nine reach every window in which the ECO's DEF differs from the base's (134 windows with a changed cell, filler included, or a changed routed net), and the rest follow by the number of windows that they add.

Results
=======

Every finished run passed, with ``drc_violations`` at 0 and no ``rule/`` item, so no marker of a rule outside the stock list lies in any window that was checked. The lines of the last base run::

    PASS  drc          3 of 3 items passed, 430 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64
            note: the deck ran on 68 of the die's 336 windows; --seed draws others
            note: 21238 markers lie in 17 rules that stock blocks break too, and are not judged

In the table, "new" counts the windows that no earlier run of the same revision had checked, and "total" the windows checked so far. The ECO columns count in the order of the ECO runs, given in the column "ECO run". The stock markers are those of the rules that stock blocks break too, which the check counts and does not judge. Over the base runs they fell in 19 such rules, most of them in the via arrays of the supply grid (``V4.M5.AUX.2``, ``V2.M3.AUX.2``) and in the cells' own abutment (``M1.S.2``, ``LIG.S.4-5``). Each new run took 353 to 488 s of check time. The seed 0 runs took about 800 s, beside the rest of the full sign-off.

====  ========  ========  ==========  ==================  =======  =======  =========  ==================
mark  seed      base new  base total  base stock markers  ECO run  ECO new  ECO total  ECO stock markers
====  ========  ========  ==========  ==================  =======  =======  =========  ==================
A     0         68        68          21,648 in 19 rules  0        68       68         21,721 in 18 rules
B     8977      59        127         22,780 in 17 rules  1        58       126        22,795 in 17 rules
C     1053584   45        172         21,538 in 17 rules  3        38       204        21,546 in 17 rules
D     957568    33        205         22,500 in 17 rules  2        40       166        22,530 in 17 rules
E     1940432   25        230         21,490 in 18 rules  6        16       260        21,512 in 18 rules
F     188404    17        247         21,764 in 18 rules  4        25       229        21,785 in 18 rules
G     2394090   13        260         20,919 in 19 rules  5        15       244        20,924 in 19 rules
H     1460105   10        270         19,466 in 17 rules  7        10       270        19,480 in 17 rules
I     8137801   9         279         20,384 in 18 rules  8        9        279        20,412 in 18 rules
J     29407873  8         287         21,468 in 17 rules  9        8        287        21,501 in 17 rules
K     13730986  7         294         21,526 in 17 rules  10       7        294        21,556 in 17 rules
L     3850284   6         300         21,861 in 17 rules  11       6        300        21,875 in 17 rules
M     17296592  6         306         21,911 in 17 rules  12       6        306        21,955 in 17 rules
N     2433973   5         311         22,230 in 18 rules  14       5        316        22,244 in 18 rules
O     7925210   5         316         22,232 in 17 rules  not run
P     9558291   5         321         21,674 in 17 rules  13       5        311        21,687 in 17 rules
Q     18752241  5         326         20,828 in 18 rules  not run
R     2373426   4         330         21,428 in 17 rules  not run
S     708840    3         333         22,395 in 17 rules  not run
T     55258675  3         336         21,238 in 17 rules  not run
====  ========  ========  ==========  ==================  =======  =======  =========  ==================

Coverage
========

Every window of the base has been checked, and 316 of the ECO revision's. In the maps below each window carries the mark of the run that checked it first (the table's first column), and a dot is a window that no finished run has checked. North is at the top and column 0 is at the west edge.

Base, 336 of 336 windows::

    column  012345678901234567890
    row 15  PCCABBBEBLNIQLNACLOFQ
    row 14  DBCEDCFAAHDFEKECCNPCG
    row 13  FCBAEBBBCKIAIMMAFHMJC
    row 12  AACDABCBACHBGSQDEMPDL
    row 11  ADCAFDAEDIGAJORFITFFJ
    row 10  AEBEDBCFAAAGRRNCETOKK
    row  9  ABADBDABBFABSNPCAMGEJ
    row  8  AAEADCBBFDCHQTHAHEOBA
    row  7  ACADACCDCGBGDIBBACRLA
    row  6  AADDBACBBABBFEDAEHFEC
    row  5  CBBDAAAACABCABAABADCB
    row  4  BDBJDBCBAEBAAECDBDABC
    row  3  EABCIGMCBKEBFDBCADDCB
    row  2  CCBDLBCGCGIGOCBABDBAD
    row  1  CBGKQHSHEHFEDBBAAABAC
    row  0  EIAEKGJAEJAAPBBAAAAFJ

The last runs added mostly windows over the macros: the descriptor RAMs in the north-east (columns 12 to 20 and rows 7 to 15, apart from the channel in columns 15 and 16), the bitmap RAM (column 10, rows 11 to 15) and the small macros along the south edge (columns 3 to 12, rows 0 to 3).

ECO revision, 316 of 336 windows::

    column  012345678901234567890
    row 15  PCCABBBEBLNI.LNACL.F.
    row 14  DBDGDCFAAHDFEKECCNPCG
    row 13  FCBAFBBBDKIAIMMAFHMJC
    row 12  AACDABCBACHBG..DEMPDL
    row 11  ADCAFDAEDIGAJ..FI.FFJ
    row 10  AFBEDBCFAAAG..NCE..KK
    row  9  ABADBDABBFAB.NPCAMGEJ
    row  8  AAFADDBBFDCH..HAHE.BA
    row  7  ACADACCDCGBGDIBBAC.LA
    row  6  AADDBADBBABBFFDAGHFEC
    row  5  CBBDAAAADABDAAAABADCB
    row  4  BDBJDBCBAEBAAFCDBDABC
    row  3  FABCIGMCBKFBFDBCADDCB
    row  2  CDBDLBCGCGIG.CBABDBFD
    row  1  CBGK.H.HEHFEDBBAAABAC
    row  0  EIAEKGJAEJAAPBBAAAAFJ

What was not checked
====================

The ECO revision was checked on 316 of its 336 windows, by seed 0 and 14 of its 19 seeds, before the time set for this work ran out. Seeds 7925210, 18752241, 2373426, 55258675 and 708840 (marks O, Q, R, S and T) were not run on it. Every one of the 134 windows in which the ECO's DEF differs from the base's was checked. The 20 windows left lie over the macros and hold almost no signal wiring. They are, as (column, row):

    (4, 1) (6, 1) (12, 2) (12, 8) (12, 9) (12, 10) (12, 15) (13, 8) (13, 10) (13, 11)
    (13, 12) (14, 11) (14, 12) (17, 10) (17, 11) (18, 7) (18, 8) (18, 10) (18, 15) (20, 15)

Over each of them, grown by the 0.6 um margin, a KLayout XOR of the ECO's GDS against the base's found no differing shape on any layer, and the same base windows passed above. The comparison does report differences where the ECO changed the layout, for example on 14 layers in window (14, 5). An XOR is not a DRC run, so these 20 windows of the ECO revision remain unchecked. The five seeds above are predicted to reach all of them, in about 35 minutes of runs with the commands above.

The check still runs in windows. So even with every window checked, this is not one run of the deck over the whole GDS, and a rule that reaches farther than the 0.6 um margin cannot see shapes beyond it. The macros are black boxes drawn as their LEF pins, so nothing inside them was checked. The stock markers, about 21,000 in each run, are counted by the check and not judged, and we did not look into them. The windows' places are our own reading of their GDS files, since the check does not print them.

Release 2.0
===========

Release 2.0 gives the base spare cells, so its wiring differs from release 1.1 all over the die, and the script that predicted the draws of release 1.1 was not kept. We spent the time on the metal-only revision, whose masks are the ones that a late change would make again. The base and the functional ECO of release 2.0 have only their sign-off runs' seed 0.

The runs used the metal-only revision's GDS of a stage-by-stage build at 89b4941 in ``/var/cache/wbm-build``, one at a time at 6 cores, with the seeds of the release 1.1 table in its order::

    signoff run signoff/wbm_eco_metal.toml --only drc --seed S -j 6 --out /var/cache/wbm-drc20/metal-S

The windows' places were read as above (``scripts/drc_windows.py``). The windows whose wiring differs from the base are those crossed by a wire or via of the 192 nets whose DEF differs from the base's, 59 windows in all.

Every run passed, with ``drc_violations`` at 0 and no ``rule/`` item. Seed 0 is the ``drc`` check of the release run's sign-off (``make signoff`` from a clean clone of 2f9a5a7), whose database equals the one checked here and whose GDS differs only in the time stamps of its records. "new" counts the windows that no earlier run of this revision had checked.

==========  ==========  ===========  =================================
seed        new         total        stock markers
==========  ==========  ===========  =================================
0           68          68           21,981 in 18 rules
8977        58          126          23,024 in 17 rules
1053584     43          169          21,960 in 17 rules
957568      33          202          22,699 in 17 rules
1940432     25          227          21,640 in 18 rules
188404      17          244          21,981 in 17 rules
2394090     12          256          21,131 in 18 rules
1460105     11          267          19,798 in 17 rules
8137801     8           275          21,188 in 17 rules
29407873    8           283          21,944 in 17 rules
13730986    7           290          21,965 in 17 rules
3850284     6           296          22,145 in 17 rules
17296592    5           301          22,171 in 17 rules
2433973     5           306          22,319 in 18 rules
==========  ==========  ===========  =================================

The runs cover 306 of the 336 windows and 58 of the 59 windows whose wiring differs from the base. The one left is (10, 4). The base and the functional ECO of release 2.0 were then checked only at seed 0 (68 windows each), and the row ``release-2.0:drc-windows`` stood in ``signoff/pending`` until the runs of the next section.

Every window of release 2.0
===========================

Each configuration of release 2.0 now has its windows covered, by ``make drc-cover`` (``scripts/drc.mk``). Its seeds are committed in ``signoff/drc_seeds``, one list for each configuration, and each seed runs the check alone into a folder of its own. ``scripts/drc_cover.py`` then writes the map. A window counts when a finished and passing run of that configuration wrote it, on the same database (same SHA-256), or, for an ECO revision, when a KLayout XOR of the revision's GDS against the base's touches no part of the window grown by 0.6 um, on any layer, and the base's map covers the window.

The base and the functional ECO were checked on the GDS files of the release run (``make signoff`` from a clean clone of 2f9a5a7), from a checkout of 8582d63 whose build folder was linked to that run's, at 7 cores one run at a time. The metal-only revision's runs are those of the section above, on the stage-by-stage build at 89b4941, and two more seeds on the release run's files. The databases are the same in both builds (base ``4ee3c4ae``, functional ECO ``b04dd72a``, metal-only ``edef1ef5``), and seed 0 of each is the ``drc`` check of the release run's sign-off.

We picked the seeds with a script kept outside the repository, which predicts a seed's draw from the signal wiring in the DEF. For the base we took the seeds of the release 1.1 table in its order, two more for the windows that the prediction left, and seed 47 for window (13, 13), which the prediction had put in the draw of an earlier seed and no run reached. For the functional ECO we took, from seeds 1 to 30,000, each time the seed that added the most of the 110 windows where its XOR against the base is not empty. For the metal-only revision seed 19 reaches window (10, 4), the last one where its wiring differs, and seed 27 was run as a spare and added nothing. Only the finished runs count in the maps.

Every run passed, with ``drc_violations`` at 0 and no ``rule/`` item. Each took 332 to 1,112 s of check time, the longer ones beside other runs.

Base, 336 of 336 windows by its own runs:

==========  ==========  ===========  =================================
seed        new         total        stock markers
==========  ==========  ===========  =================================
0           68          68           21,962 in 18 rules
8977        58          126          23,014 in 17 rules
1053584     43          169          21,939 in 17 rules
957568      33          202          22,671 in 17 rules
1940432     25          227          21,617 in 18 rules
188404      17          244          21,969 in 17 rules
2394090     12          256          21,114 in 18 rules
1460105     11          267          19,774 in 17 rules
8137801     8           275          21,165 in 17 rules
29407873    8           283          21,919 in 17 rules
13730986    7           290          21,941 in 17 rules
3850284     6           296          22,122 in 17 rules
17296592    5           301          22,135 in 17 rules
2433973     5           306          22,306 in 18 rules
7925210     5           311          22,403 in 17 rules
9558291     5           316          21,711 in 17 rules
18752241    6           322          21,052 in 18 rules
2373426     4           326          21,604 in 17 rules
708840      3           329          22,294 in 17 rules
55258675    3           332          21,449 in 17 rules
60001501    2           334          21,346 in 18 rules
60002933    1           335          21,130 in 17 rules
47          1           336          22,294 in 17 rules
==========  ==========  ===========  =================================

Functional ECO, 210 windows by its own runs and 126 unchanged from the base. Its XOR against the base touches 110 windows, every one of them among the 210:

==========  ==========  ===========  =================================
seed        new         total        stock markers
==========  ==========  ===========  =================================
0           68          68           21,964 in 18 rules
564         52          120          23,554 in 17 rules
11745       34          154          22,548 in 17 rules
10696       28          182          22,048 in 17 rules
512         19          201          22,205 in 17 rules
2301        9           210          21,353 in 18 rules
==========  ==========  ===========  =================================

Metal-only revision, 307 windows by its own runs and 29 unchanged from the base. Its XOR against the base touches 58 windows, every one of them among the 307:

==========  ==========  ===========  =================================
seed        new         total        stock markers
==========  ==========  ===========  =================================
0           68          68           21,981 in 18 rules
8977        58          126          23,024 in 17 rules
1053584     43          169          21,960 in 17 rules
957568      33          202          22,699 in 17 rules
1940432     25          227          21,640 in 18 rules
188404      17          244          21,981 in 17 rules
2394090     12          256          21,131 in 18 rules
1460105     11          267          19,798 in 17 rules
8137801     8           275          21,188 in 17 rules
29407873    8           283          21,944 in 17 rules
13730986    7           290          21,965 in 17 rules
3850284     6           296          22,145 in 17 rules
17296592    5           301          22,171 in 17 rules
2433973     5           306          22,319 in 18 rules
19          1           307          23,005 in 17 rules
27          0           307          23,011 in 17 rules
==========  ==========  ===========  =================================

In the maps, R is a window that a run of the configuration checked and X one that is unchanged from the base and checked there. North is at the top and column 0 at the west edge. The base's map is R in every window.

Functional ECO::

    15 XXXRRRRXXXXXXXXRRXXXX
    14 XRRRRXXRRXXXXXXRRXXXX
    13 RRRRRXRXRXXRXXXRRXXXX
    12 RRRRRXRXRXXRXXXXXXXXX
    11 RRRRRXRXRXXRXXXXXXXXX
    10 RRXRRRRRRRRRXXXRXXXXX
     9 RXRRRRRRRXRRXXXRRRXXR
     8 RRRRRRRRRRRRXXXRXXXXR
     7 RRRRRRRRRRRRXXXRRXXXR
     6 RRRRRRRRRRRRRXRRXRRRR
     5 RRRRRRRRRRRRRRRRRRRRR
     4 RRRXRRRRRRRRRRRRRRRRR
     3 RRRXRRXRRXRRRRRRRRRRR
     2 XRRXXXXXRXRRXRRRRRRRX
     1 XRRXXXXXRXXXXRRRRRRRR
     0 XRRXXRXRRXRRXRRRRRRXR

Metal-only revision::

    15 XRRRRRRRRRRRXRRRXRXRX
    14 RRRRRRRRRRRRRRRRRRXRR
    13 RRRRRRRRRRXRXXRRRRRRR
    12 RRRRRRRRRRRRRXXRRRXRR
    11 RRRRRRRRRRRRRXXRRXRRR
    10 RRRRRRRRRRRRXXRRRXXRR
     9 RRRRRRRRRRRRXRXRRRRRR
     8 RRRRRRRRRRRRXXRRRRXRR
     7 RRRRRRRRRRRRRRRRRRXRR
     6 RRRRRRRRRRRRRRRRRRRRR
     5 RRRRRRRRRRRRRRRRRRRRR
     4 RRRRRRRRRRRRRRRRRRRRR
     3 RRRRRRRRRRRRRRRRRRRRR
     2 RRRRRRRRRRRRXRRRRRRRR
     1 RRRRXRXRRRRRRRRRRRRRR
     0 RRRRRRRRRRRRXRRRRRRRR

The check still runs in windows, with a margin of 0.6 um, and the macros are black boxes drawn as their LEF pins, so the limits of the release 1.1 section hold here too.

The 1 GHz grade of release 3.0
==============================

The grade ``wbm_1g`` has its own build, so every window counts only by a run of its own, on its final database of 22b55ab (SHA-256 ``a7b249c3``), which the release run of release 3.0 rebuilt byte for byte. Seed 0 is the ``drc`` check of the grade's sign-off at 22b55ab. ``make drc-cover-wbm_1g`` ran the other seeds of ``signoff/drc_seeds/wbm_1g.txt`` one at a time at 7 cores, on 23 December beside the release run, and ``scripts/drc_cover.py`` wrote the map: ``CHECK own_drc_cover PASS 336 of 336 windows covered (336 by runs, 0 unchanged from the base)``.

We picked the first 26 seeds with the same script outside the repository, each adding the most windows not yet in a predicted draw. They left ten windows undrawn, all with little signal wiring (12 to 54 wire segments in the prediction's count, against up to 7,879 in a window): (18, 15), (13, 14), (10, 13), (18, 13), (13, 12), (13, 11), (18, 9), (18, 7), (6, 3) and (6, 2). Four more seeds were picked for these from seeds 1 to 120,000, and they missed (18, 13), (13, 12) and (18, 7), each the last window of its predicted draw. The last two seeds were picked with those windows well inside the draw (among the first 56 of 68), and they reached all three. The prediction matched 66 to 68 of the 68 windows of each seed we compared. Only the finished runs count in the map.

Every run passed, with ``drc_violations`` at 0 and no ``rule/`` item. Each took 311 to 785 s of check time, beside other runs.

==========  ==========  ===========  =================================
seed        new         total        stock markers
==========  ==========  ===========  =================================
0           68          68           21,625 in 18 rules
4512        59          127          22,023 in 18 rules
16930       45          172          22,777 in 19 rules
28937       31          203          22,260 in 18 rules
1940432     24          227          21,328 in 19 rules
37416       16          243          23,126 in 18 rules
29971       8           251          21,545 in 18 rules
2558        5           256          21,908 in 18 rules
5255        6           262          21,806 in 19 rules
5999        6           268          21,018 in 17 rules
21147       6           274          21,072 in 18 rules
13838       5           279          21,317 in 17 rules
21475       4           283          22,104 in 17 rules
36746       4           287          21,467 in 17 rules
18752241    5           292          20,807 in 19 rules
5122        3           295          21,753 in 18 rules
18107       3           298          21,284 in 17 rules
32089       4           302          21,548 in 18 rules
32720       4           306          22,057 in 18 rules
38364       4           310          22,189 in 19 rules
2204        3           313          21,724 in 18 rules
6016        3           316          21,448 in 18 rules
18277       3           319          23,058 in 17 rules
28473       4           323          22,382 in 17 rules
2356        1           324          23,302 in 17 rules
7538        1           325          22,908 in 18 rules
267         1           326          22,603 in 18 rules
13770       2           328          22,743 in 18 rules
35585       2           330          21,887 in 18 rules
534         1           331          22,701 in 18 rules
55820       2           333          21,373 in 17 rules
51612       2           335          21,928 in 18 rules
41548       1           336          22,248 in 18 rules
==========  ==========  ===========  =================================

Its map, R for a window of one of its runs::

    15 RRRRRRRRRRRRRRRRRRRRR
    14 RRRRRRRRRRRRRRRRRRRRR
    13 RRRRRRRRRRRRRRRRRRRRR
    12 RRRRRRRRRRRRRRRRRRRRR
    11 RRRRRRRRRRRRRRRRRRRRR
    10 RRRRRRRRRRRRRRRRRRRRR
     9 RRRRRRRRRRRRRRRRRRRRR
     8 RRRRRRRRRRRRRRRRRRRRR
     7 RRRRRRRRRRRRRRRRRRRRR
     6 RRRRRRRRRRRRRRRRRRRRR
     5 RRRRRRRRRRRRRRRRRRRRR
     4 RRRRRRRRRRRRRRRRRRRRR
     3 RRRRRRRRRRRRRRRRRRRRR
     2 RRRRRRRRRRRRRRRRRRRRR
     1 RRRRRRRRRRRRRRRRRRRRR
     0 RRRRRRRRRRRRRRRRRRRRR

