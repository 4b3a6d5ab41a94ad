r10: release 1.4, ECO 1 on release 1.3
======================================

Release 1.3's RTL, testbench, model, cases and ``design.json`` are frozen, and its flow
still builds the same final DEF (md5 62aab65cabb3dcb88539651f983d8b3f). Release 1.4 is
ECO 1 on that database (``runs/eco-1.rst``), signed off by its own configuration
``signoff/xse_top_eco1.toml``. ``make signoff`` builds and signs off both databases, 12
project checks on each.

Build rc8 was made from a clean checkout of commit ``99855ac`` beside the lock with an
empty build folder by ``make signoff ECO1_SIGNOFF_FLAGS=--record`` (62 minutes,
beside other runs)::

  SIGNOFF PASS xse_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff xse_top: 12 passed, 0 failed: none
  SIGNOFF PASS xse_top_eco1: 32 passed; not applicable: levels, record
  signoff xse_top_eco1: 12 passed, 0 failed: none
  signoff: 24 passed, 0 failed

The ECO's record was committed in ``19bc3f3``. The release check ran from a clean
checkout of commit ``336a8af`` beside the lock with an empty build folder (build rc9) by
``make signoff SIGNOFF_FLAGS=--release``, which built both databases again to final DEFs
identical to rc8's (release 1.3: 62aab65cabb3dcb88539651f983d8b3f, ECO 1:
d35dca528de84b5603697df898c3063d)::

  SIGNOFF PASS xse_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff xse_top: 12 passed, 0 failed: none
  SIGNOFF PASS xse_top_eco1: 33 passed; not applicable: levels
  signoff xse_top_eco1: 12 passed, 0 failed: none
  signoff: 24 passed, 0 failed

The run took 72 minutes, beside the CI run below.

Release 1.3's configuration lost only its views comparison, which moved to the ECO's
configuration with the views, so its count is 30 where release 1.3's release run had 31.
The lines of the ECO's sign-off run are in ``r10_signoff_report.txt``.

=====================================  ==================  ==================
figure                                 r09 (release 1.3)   r10 (release 1.4)
=====================================  ==================  ==================
power full / idle / partial, script    38.153/0.875/19.03  38.182/0.875/19.04
power full / idle / partial, sign-off  45.25/0.970/22.94   45.29/0.970/22.95
hold cells                             1,057, 14,145 um2   1,058, 14,152 um2
standard-cell area (sign-off)          1.1742 mm2          1.1767 mm2
utilization, final                     53.17%              53.21%
setup / hold slack, sign-off (ns)      +0.263 / +0.070     +0.240 / +0.069
clk insertion / skew / port mean (ns)  2.890/0.350/2.776   2.890/0.346/2.777
least root gate enable slack (ns)      0.894               0.881
static IR drop, full load              0.31% (3.67 mV)     0.31% (3.67 mV)
wire length (sign-off)                 6.067 m             6.113 m
bench cycles, workload                 50,632              50,632
mutants caught, default draw           29/30, 18/20        28/30, 19/20
coverage, lines / branches             99.4% / 99.3%       99.65% / 99.63%
=====================================  ==================  ==================

Every bar of the ECO is met: setup +0.240 ns (at least +0.10) and hold +0.069 ns (at
least +0.03) in every mode and corner; clock report inside its design targets with the
least root-gate enable at 0.881 ns (at least 0.8); 1,058 hold cells and 14,152 um2 (at
most 1,500 and 16,000); utilization 53.21% (53.0 +/- 0.5%); power at most 0.09% above
release 1.3's at any load by either reading (0.5% allowed); coverage and the default
mutant draw above their bars; DRC, LVS and antennas clean. The release 1.3 figures of
idle and partial load by the sign-off command were read again on the frozen database in
runs of their own (``--only power``), since the power account gives two decimals: 0.97033
and 22.936 mW.

The power account is ``runs/power_account_eco1.txt`` and the hold account
``runs/hold_account_eco1.txt``, both from the ECO database of the same DEF (main build).
IHP's extra DRC rules were not run on this GDS.

``.ci/run`` passed in a clean clone of ``f6b1c99`` with an empty HOME in 988 s (13 steps),
with the rc9 release run beside it on the same cores; the two sign-off command steps on
the frozen and the patched sources take 243 and 590 s of it. At ``a909276``, with the
machine otherwise idle, it passed in 858 s (223 and 512 s).
