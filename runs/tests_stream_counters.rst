Stream error counter test
=========================

:Commits: a4f83ec, 6aea13f, 7482c27 (test and planted fault), 242d7e0 (bench file list)
:Command: ``make -j3 signoff`` at 6aea13f in the working build, emptied first; ``signoff run signoff/songlark_hdn.toml`` and ``signoff run signoff/songlark_hdn_800_lp.toml`` at 7482c27; ``.ci/run`` in fresh clones; sign-off at its default threads
:Stage reached: every stage of release 1.0 and both base revisions to GDS, own checks, full sign-off of all three configurations
:Decided: the abandoned-frame counter's saturation test stands in a bench patch of its own, because the testbench is a locked file, and each configuration plants the counter fault for sign-off's ``faults`` check

Cause and fix
-------------

The bench took the dropped-beat counter to saturation but the abandoned-frame counter only to 2,099, so a counter that stopped at ``16'hFFFE`` passed every run.
The stream run now holds ``hist_sof`` high until 65,835 abandoned frames and reads the error counter word at 65,534, 65,535 and 65,835.
The block takes 12 cycles for each abandon, both with ``hist_sof`` held and with one beat sent per abandon, so the run grows from 189,675 to 968,715 core cycles.

The first version edited ``tb/songlark_hdn_tb.sv`` (a4f83ec, 6aea13f), and the lock check of the rebuild's sign-off runs failed on it:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 17 locked files are missing or changed: tb/songlark_hdn_tb.sv
   SIGNOFF FAIL songlark_hdn (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels

CI had passed at 6aea13f, since its clone has no locked files beside it.
7482c27 restores the locked file and carries the test in ``eco/stream_counters_bench.patch``, which gives the base revisions' copy the same bench, byte for byte.
Release 1.0 runs the patched stream run through ``make stream-counters-1.0``.

Results
-------

The planted fault, as sign-off's ``faults`` check reported it:

.. code-block:: text

   songlark_hdn_800_lp: caught by bench:run/test=stream: BENCH FAIL: FETCH 182 (after 65535 abandoned frames) read fffffffe, expected ffffffff (cycle 893571, 1116964000)
   songlark_hdn: the command exited with 2 and printed '(after 65535 abandoned frames) read fffffffe, expected ffffffff'

.. list-table:: Sign-off runs on the rebuilt layouts (``runs/signoff_tests_excerpt.txt``)
   :header-rows: 1

   * - Run
     - Release 1.0
     - 800 MHz
     - 900 MHz
   * - Verdict
     - PASS, 30 checks
     - PASS, 31 checks
     - PASS, 31 checks
   * - Setup / hold slack
     - +32.7 / +10.1 ps
     - +51.5 / +19.6 ps
     - +48.5 / +19.9 ps
   * - Gate-level bench, before and after
     - 526 s after
     - 715 to 1,086 s
     - 762 to 1,068 s
   * - Mutant check, before and after
     - 649 s after
     - 804 to 881 s
     - 787 to 886 s

The rebuild (75 minutes) gave all eight DEFs and netlists equal to the layouts of ab683eb by SHA-256, and the own checks gave the listed misses alone.
Release 1.0's and the 800 MHz base revision's runs at 7482c27 replace the rebuild's, which failed ``lock``; the 900 MHz run of the rebuild started after the testbench was restored.
Release 1.0's figures before this change were not taken from a run of the same build, so only its new times are given.
CI passed in fresh clones of 7482c27 (814 s), a5a7ce4 (655 s) and 242d7e0 (677 s).

Not checked
-----------

Release 1.0's own ``bench``, ``coverage`` and ``mutants`` checks run the locked bench, without the new test.
No whole sign-off ran at 242d7e0, whose change moves the bench file list of the gating checks, the mutant answers and ``make stream-counters-1.0`` into one script; those three gave the same verdicts.
