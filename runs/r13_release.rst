r13: release 2.1, ECO 2 in metal only on release 2.0
=====================================================

Run r13 signs off release 2.1: release 2.0's database as ``xse_top`` and the database of
ECO 2 on it as ``xse_top_eco2``. ECO 2 changes no cell and no wire (``runs/eco-2.rst``),
so the two databases differ only by the comment line that opens the ECO's final DEF, and
the patched sources differ from release 2.0's in the specification, model, bench, cases
and faults, not in the RTL.

The record of ``xse_top`` is release run r12's, on the same database and configuration.
The record of ``xse_top_eco2`` was written by ``make eco2-signoff
SIGNOFF_FLAGS=--record`` on release 2.0's build (the working build of run r12, whose
final DEF has r12's md5) with the ECO stages, configuration and patches of commit
``0d12f3c``, which later commits to ``640f88c`` leave as they are. The first sign-off
step of that run was killed by the kernel when memory ran out beside two extra-rules
runs, and was run again alone (``make eco2-signoff-command SIGNOFF_FLAGS=--record``)::

  SIGNOFF PASS xse_top_eco2: 32 passed; not applicable: levels, record

The other 18 project checks of the ECO's level passed in the first run. The record was
committed in ``640f88c``.

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of
``640f88c`` beside the lock with an empty build folder (build rc13). ``make signoff``
now builds release 2.0's database and GDS, then runs the steps of both levels side by
side::

  SIGNOFF PASS xse_top: 32 passed; not applicable: frozen, levels
  signoff xse_top: 14 passed, 0 failed: none
  SIGNOFF PASS xse_top_eco2: 33 passed; not applicable: levels
  signoff xse_top_eco2: 19 passed, 0 failed: none
  signoff: 33 passed, 0 failed

It took 61 minutes. The sign-off command compared both records, and its check lines are
in ``runs/r13_signoff_report.txt``.

The rebuilt base has release run r12's final DEF (md5
``b3dcc096e94d70d7c0e633ee72bd6b87``), and the ECO's final DEF is that file with its
comment line (md5 ``6d76a589f1572be61e67f0e41d62b3ac``, the same in the record's build).

=====================================  ==================  ==================
figure                                 r12 (2.0)           r13 (2.1, ECO)
=====================================  ==================  ==================
setup / hold slack, sign-off (ns)      +0.315 / +0.056     +0.315 / +0.056
cells added / removed / moved /        (rebuild)           0 / 0 / 0 / 0
resized by the ECO
nets touched / rerouted                (rebuild)           0 / 0
spares in use                          0 of 1,200          0 of 1,200
clk insertion / skew / port mean (ns)  2.886/0.397/2.780   2.886/0.397/2.780
least root gate enable slack (ns)      0.890 (rin)         0.890 (rin)
hold cells                             910, 12,411 um2     910, 12,411 um2
utilization, final                     53.46%              53.46%
static IR drop, full load              0.31% (3.73 mV)     0.31% (3.73 mV)
power full / idle / partial, script    37.88/0.89/18.85    37.88/0.89/18.85
power full / idle / partial, sign-off  44.99/0.99/22.77    44.99/0.985/22.77
lines / branches covered               99.65% / 99.64%     99.65% / 99.64%
mutants, default draw                  28/30, 19/20        28/30, 19/20
faults failing the bench               3 of 3              4 of 4
IHP's extra rules                      pass (2.1 run)      pass
=====================================  ==================  ==================

The ECO's power account, hold account and spare-leaves report equal release 2.0's in
every line but their headers (``runs/power_account_r13.txt``,
``runs/hold_account_r13.txt``, ``runs/spare_leaves_r13.txt``). The XOR of the 56 layers
below Metal1 between the two GDS is empty and fails on a copy with one cell moved by a
site. The hand-off views of the ECO database equal the committed ones.

IHP's extra rules ran on each GDS in a run of its own with ``--only drc``
(``runs/r13_extra_rules.txt``). On the ECO's GDS (configuration
``signoff/xse_top_eco2.extra.toml``) they passed in 3,066 s. On release 2.0's GDS they
passed in 2,761 s with ``signoff/xse_top.extra.toml``, after the release run, and earlier
in 3,210 s with ``signoff/xse_top.toml`` and the decks setting turned on in a scratch
copy. A run with the committed configuration during the release run was stopped to keep
memory for it.

``.ci/run`` in a clean clone of ``b226f75`` with an empty HOME passed its 16 steps in
1,207 s, beside the release run, the ECO's power account and an extra-rules run on the
same 15 cores, and in a clean clone of ``7a8f7a0`` in 836 s with only an extra-rules run
beside it (``ci-bench`` 671 s, the ECO's steps 20 s).
