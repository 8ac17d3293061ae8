Runs
====

One row per run that decided something. Slack is at SS in ``func_aged``
(aged setup), in ps. Hold, overflow and DRC are blank where the run stopped
before the stage that measures them. Cells are placed cells without taps and
macros (the flow's own count at global route in the census trials); area is
the cell area without taps and macros, in um2. Commit is the commit whose
files made the run; runs before the third sign-off did not record theirs,
and their area was not recorded either. Up to commit 7831596 the flow's stage
reports gave the worst path of the first path group only, so the WNS of the
routed and placement rows before the census rows may stand above the true
worst; sign-off rows give sign-off's own worst. The rows of the functional ECO
(``eco1-*``) give the ECO stage's slack after repair, estimated from
placement, where the run stopped in routing, and the final stage's reports
otherwise; their cells are the final report's count, and their DRC the
router's markers (175k and 165k are 175,471 and 164,596). The sign-off row
``eco1-signoff-1`` rests on parasitics that missed the 1,397 nets of the
ECO's new registers, and failed (see the record). The rows ``rae-1.2b-signoff-1`` and
``-2`` failed sign-off's ``electrical`` check alone, on six pins and then on one (see the
record of the layouts).

======================= ===== =========== ======== ======== ====== ======== ===== ============ ========= ======= ==================================
run                     LANES stage       WNS      TNS      hold   overflow DRC   cells        area um2  commit  record
======================= ===== =========== ======== ======== ====== ======== ===== ============ ========= ======= ==================================
trial-synthesis         4     synthesis   --       --                             66,301       11,409    --      `trial synthesis <trial_synthesis.rst>`_
trial-synthesis         2     synthesis   --       --                             57,607       10,487    --      `trial synthesis <trial_synthesis.rst>`_
trial-placement         4     placement   -24.9    -94.2                          about 90,000 --        --      `trial placement <trial_placement.rst>`_
trial-placement         2     placement   +49.9    0                                           --        --      `trial placement <trial_placement.rst>`_
first-route             2     routed      +113.1   0        +3.0   0        0     93,154       --        --      `first routed run <trial_route.rst>`_
first-signoff           2     sign-off    +113.1   0        -209.3 0        0     93,144       --        --      `first full sign-off <first_signoff.rst>`_
second-route            2     routed      +148.6   0        +4.9   0        0     91,900       --        --      `second routed run <second_route.rst>`_
trunk-width-0.16        2     routed      +96.9    0        +5.6   0        491                --        --      `trunk width trial <trunk_width.rst>`_
hold-margin-20          2     routed      +131.3   0        +16.0  0        0     110,532      --        --      `second routed run <second_route.rst>`_
second-signoff          2     sign-off    +147.1   0        +5.7   0        0     91,890       --        --      `second full sign-off <second_signoff.rst>`_
grid-m6m7-10.8          2     routed      +133.7   0        +6.8   0        0                  --        --      `static drop trials <drop.rst>`_
grid-m6m9-10.8          2     routed      +127.3   0        +4.6   0        0     91,809       15,535    --      `static drop trials <drop.rst>`_
third-signoff           2     sign-off    +127.0   0        +4.7   0        0     91,809       15,535    3526da0 `third sign-off <third_signoff.rst>`_
census-base             2     global rt.  +77.0    0        +10.0  0              91,819       --        7831596 `cell census <cell_census.rst>`_
census-keep-none        2     global rt.  +95.8    0        +10.0  0              83,482       --        7831596 `cell census <cell_census.rst>`_
census-root-x12         2     global rt.  +128.4   0        +10.0  0              89,632       --        7831596 `cell census <cell_census.rst>`_
census-both             2     global rt.  +98.1    0        +10.0  0              80,937       --        7831596 `cell census <cell_census.rst>`_
fourth-route            2     routed      +104.8   0        +8.6   0        0     80,927       15,083    7831596 `cell census <cell_census.rst>`_
fourth-signoff          2     sign-off    +104.1   0        +8.3   0        0     80,927       15,083    91e7a9c `fourth sign-off <fourth_signoff.rst>`_
fifth-signoff           2     sign-off    +104.1   0        +8.3   0        0     80,927       15,083    f636bce `release run <release.rst>`_
release-1.0             2     release     +104.1   0        +8.3   0        0     80,927       15,083    9496d6f `release run <release.rst>`_
lanes4-trial-synthesis  4     synthesis   --       --                             78,280       13,939    0d9080c `four-lane trial <lanes4_trial.rst>`_
lanes4-trial-placement  4     placement   +62.7    0                                           --        d088476 `four-lane trial <lanes4_trial.rst>`_
lanes4-first-route      4     routed      +76.8    0        +8.0   0        20    123,559      21,030    a0aa56a `first pass <lanes4_first_pass.rst>`_
lanes4-first-pass       4     sign-off    +92.8    0        +8.6   0        20    123,559      21,031    a0aa56a `first pass <lanes4_first_pass.rst>`_
lanes4-bank2-on-track   4     stopped     --       --              0        9                  --        4e6aaa3 `closure <lanes4_closure.rst>`_
lanes4-second-route     4     routed      +85.8    0        +7.2   0        0     119,614      20,506    45a6783 `closure <lanes4_closure.rst>`_
lanes4-closure          4     sign-off    +91.8    0        +8.0   0        0     119,614      20,506    393ad7f `closure <lanes4_closure.rst>`_
release-1.1             2     release     +104.1   0        +8.3   0        0     80,927       15,083    c0dd0a7 `release 1.1 run <release_1_1.rst>`_
release-1.1-lanes4      4     release     +91.8    0        +8.0   0        0     119,614      20,507    c0dd0a7 `release 1.1 run <release_1_1.rst>`_
eco1-attempt-1          2     ECO route   --       --              43,839   175k               --        ec64c60 `ECO record <eco1.rst>`_
eco1-attempt-2          2     ECO route   -471.9   -296,050 +3.7   40,366   165k               --        f2bc2e2 `ECO record <eco1.rst>`_
eco1-attempt-3          2     ECO route   -1.2     -1.7     +10.0  79       0                  --        fa8b4f0 `ECO record <eco1.rst>`_
eco1-attempt-4          2     ECO final   +6.2     0        +2.8   162      0     89,395       --        0918a3b `ECO record <eco1.rst>`_
eco1-attempt-5          2     ECO final   +5.1     0        +2.5            0     89,453       --        5ae1579 `ECO record <eco1.rst>`_
eco1-attempt-6          2     ECO final   -0.9     -0.9     +3.2            0     89,498       --        --      `ECO record <eco1.rst>`_
eco1-attempt-7          2     ECO final   -8.3     -15.9    +7.8            0     94,341       --        --      `ECO record <eco1.rst>`_
eco1-attempt-8          2     ECO final   -6.6     -21.9    +3.5            0     89,212       --        --      `ECO record <eco1.rst>`_
eco1-attempt-9          2     ECO final   +0.8     0        +2.3            0     89,453       --        c26ba37 `ECO record <eco1.rst>`_
eco1-attempt-10         2     ECO final   -12.8    -68.7    +3.5            0     89,742       --        --      `ECO record <eco1.rst>`_
eco1-attempt-11         2     ECO final   -314.7   -40,429  +0.8            0                  --        --      `ECO record <eco1.rst>`_
eco1-attempt-12         2     ECO final   +16.2    0        +9.8            0     90,683       --        --      `ECO record <eco1.rst>`_
eco1-attempt-13         2     ECO final   +16.2    0        +9.8            0     90,745       --        c5bd218 `ECO record <eco1.rst>`_
eco1-signoff-1          2     sign-off    +35.6    0        +3.4            0     90,745       16,224    c5bd218 `ECO record <eco1.rst>`_
eco1-attempt-14         2     ECO final   -190.1   --       +9.8            0                  --        b707efd `ECO record <eco1.rst>`_
rae-1.2-route           2     routed      +114.9   0        +9.2   0        0     101,452      --        7db0658 `release 1.2 record <release_1_2.rst>`_
eco1-1.2-route          2     routed      +112.3   0        +7.5   0        2     105,066      --        7db0658 `release 1.2 record <release_1_2.rst>`_
lanes4-1.2-grt          4     global rt.  +69.7    0               1                           --        7db0658 `release 1.2 record <release_1_2.rst>`_
rae-1.2-signoff         2     sign-off    +124.1   0        +8.7   0        0     101,442      17,025    ad788ba `release 1.2 record <release_1_2.rst>`_
eco1-1.2-eco            2     routed      +112.3   0        +6.9   0        0     105,066      --        4adc01c `release 1.2 record <release_1_2.rst>`_
lanes4-1.2-route        4     routed      +71.5    0        +4.0   0        0     135,137      --        4adc01c `release 1.2 record <release_1_2.rst>`_
lanes4-1.2-eco          4     routed      +71.5    0        +4.0   0        0     135,138      --        0d06432 `release 1.2 record <release_1_2.rst>`_
eco1-1.2-signoff        2     sign-off    +123.0   0        +8.3   0        0     105,056      17,463    4adc01c `release 1.2 record <release_1_2.rst>`_
lanes4-1.2-signoff      4     sign-off    +82.6    0        +2.1   0        0     135,128      22,642    b565b53 `release 1.2 record <release_1_2.rst>`_
rae-1.2-few-cells       2     global rt.  +85.6    0        +10.0  0              92,481       --        bda8d14 `layouts 1.2 <utilization_1_2.rst>`_
rae-1.2-leaf-buffers    2     global rt.  +92.4    0        +10.0  0              92,080       --        --      `layouts 1.2 <utilization_1_2.rst>`_
lanes4-1.2-leaf-buffers 4     global rt.  +59.7    0        +10.0  1              128,521      --        --      `layouts 1.2 <utilization_1_2.rst>`_
lanes4-1.2-reserve      4     global rt.  +49.3    0        +10.0  0              128,507      --        --      `layouts 1.2 <utilization_1_2.rst>`_
lanes4-1.2-pins         4     routed      +60.0    0        +0.8   0        0     128,508      --        1f8d1d2 `layouts 1.2 <utilization_1_2.rst>`_
lanes4-1.2-no-fa        4     routed      +88.0    0        +3.5   0        0     136,497      --        --      `layouts 1.2 <utilization_1_2.rst>`_
rae-1.2b-route          2     routed      +65.1    0        +6.4   0        0     92,331       15,582    3c2ee5f `layouts 1.2 <utilization_1_2.rst>`_
eco1-1.2b-route         2     routed      +64.1    0        +7.1   0        0     95,457       16,023    a9ce4b1 `layouts 1.2 <utilization_1_2.rst>`_
lanes4-1.2b-route       4     routed      +20.9    0        +8.3   0        0     128,602      21,505    9deb5e0 `layouts 1.2 <utilization_1_2.rst>`_
rae-1.2b-signoff-1      2     sign-off    +69.8    0        +6.3   0        0     92,331       15,582    a9ce4b1 `layouts 1.2 <utilization_1_2.rst>`_
rae-1.2b-signoff-2      2     sign-off    +69.8    0        +6.3   0        0     92,331       15,582    3c2ee5f `layouts 1.2 <utilization_1_2.rst>`_
lanes4-1.2b-signoff     4     sign-off    +33.5    0        +8.2   0        0     128,602      21,505    107293b `layouts 1.2 <utilization_1_2.rst>`_
rae-1.2b-signoff-3      2     sign-off    +69.8    0        +6.3   0        0     92,332       15,582    bece08f `layouts 1.2 <utilization_1_2.rst>`_
eco1-1.2b-signoff       2     sign-off    +63.0    0        +6.1   0        0     95,457       16,023    34acaa0 `layouts 1.2 <utilization_1_2.rst>`_
======================= ===== =========== ======== ======== ====== ======== ===== ============ ========= ======= ==================================
