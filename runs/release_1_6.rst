Release 1.6
===========

Run ``release_1_6``: ``make signoff CPUS=7-14 THREADS=8 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--release`` and then ``make handoff`` in a clean clone of
commit ``826bcc7``, with ``build/`` a new, empty folder under /var/cache.
Every layout job ran at 8 threads, on eight cores, beside the release 1.5 run
on the other seven. ``make signoff`` started at 00:33 on 2026-12-26. At 02:38
the disk that holds the builds filled up, and the top's sign-off run, its
shift variant and flat timing stopped. Every other step had passed by then,
the partition's sign-off run, the BIST variants of both levels and the new
checks among them. The three steps ran again in the same build from the same
commit, at 02:46, by ``make build/signoff-status/signoff-hunza_prf
build/signoff-status/signoff-shift-hunza_prf build/signoff-status/flat-timing``
with the same settings (cores 0-7, from 02:46 to 03:54). Every step then passed but flat timing, which failed on reading the
partition's parasitics as in release 1.5 (``runs/release_1_5.rst``, Timing),
so ``make signoff`` did not pass. ``make handoff`` ran on the build after it.

Release 1.6 adds three checks to ``make signoff``, each with its failing case
as a step of its own, and changes no layout, RTL, constraint or budget. Its
``final.def`` of both levels equals release 1.5's file for file.

* ``capture`` and ``capture-bad``: scan capture on the routed netlists of the
  top and its eight partitions against the synthesized netlists
  (``tb/capture/``, Hunza-PRF verification, Scan capture).
* ``signoff-bist-prf_cluster``, ``signoff-bist-hunza_prf`` and
  ``signoff-bist-bad``: power and drop over the first March C- of the BIST
  run, with ``flow/check_bist_power.py`` failing a window without BIST
  activity (``signoff/LEVEL_bist.toml``).
* the typical corner in flat timing, in the functional and BIST modes, and
  ``flat-timing-bad`` at the slow and the typical corner.

Verdicts
--------

From ``build/signoff-status/signoff-LEVEL.log``::

  SIGNOFF PASS prf_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hunza_prf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

New checks
----------

From ``build/signoff-status/``::

  capture_prf_cluster: CAPTURE PASS  34 patterns, 3137 flops compared in each, 106658 captures, 0 unknown, 0 mismatches, 1616 ms
  capture_hunza_prf: CAPTURE PASS  34 patterns, 28416 flops compared in each, 966144 captures, 0 unknown, 0 mismatches, 44818 ms
  capture_bad_cut: CAPTURE FAIL  34 patterns, 3137 flops compared in each, 106658 captures, 34 unknown, 34 mismatches, 2366 ms
  MISMATCH chain 1 bit 762 u_bank.gen_port[4].held_q$_SDFF_PP0_: 34 of 34 patterns wrong, first in pattern 0
  capture_bad_stuck: CAPTURE FAIL  34 patterns, 3137 flops compared in each, 106658 captures, 0 unknown, 16 mismatches, 1707 ms
  MISMATCH chain 2 bit 415 u_bank.gen_port[10].held_q$_SDFF_PP0_: 16 of 34 patterns wrong, first in pattern 3
  prf_cluster BIST power 26.24 mW, worst drop 0.330%: PASS, 0 of 35 items failed
  hunza_prf BIST power 214.23 mW, worst drop 0.838%: PASS, 0 of 17 items failed
  prf_cluster BIST power 24.42 mW, worst drop not run: FAIL, 17 of 35 items failed    (signoff-bist-bad, as required)
  func typical: setup 162.5 ps (top > 0), hold 17.0 ps (2), chain setup 447.9 ps, chain hold 76.2 ps, ...
  bist typical: setup 191.7 ps (top), hold 17.0 ps (2), chain setup 447.9 ps, chain hold 70.4 ps, ...

The BIST drop is 0.330% on VDD and 0.303% on VSS in the partition, against
0.4%, and 0.771% and 0.838% at the top, against 2.0%. The typical corner's
slacks all pass, but its sessions fail on the same reading warnings as the
other corners. ``flat-timing-bad`` and ``capture-bad`` passed (each check
failed on its broken input for the reason expected).

Not run
-------

Test patterns from an ATPG tool: the capture simulation loads 32 random
patterns and one from reset, and has no delays, so capture timing rests on the
timing sign-off. Shift and capture at the typical corner in flat timing. The
DRC deck on every window (it ran on the sign-off command's sample).
