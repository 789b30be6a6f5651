RTL faults after the tenth round
================================

Six input sequences gave wrong data, a wrong key state or a late MAC on the RTL of f224ad9. Each
was mended at its cause, and each has a test in an existing run of a bench that fails on the
RTL before its mend and passes after it. All runs below are the top-level bench (or the engine's
bench, where named) in Verilator at the default seed, unless a seed is given.

Window kept after a register write (1c7539b)
--------------------------------------------

The framer starts a window while the opening TLP's first beat waits at ``tl_``, but read the
drop checks and the active set again when the beat was accepted. A STREAM_CTRL write in that
hold turned the beat into a drop, or into an opening on the other key set, while the window
stayed started, and the next opening TLP was sent in the stale window. Since the engine already
holds the window's keystream and GHASH entry, the TLP is now committed to its window from the
start, as a joined successor is (Specification, Window rule). The all-ones counter check had the
same cause and is mended by the same line, but no run reaches a counter that high.

Stale H after a key load (7fcdfcd)
----------------------------------

A prep's ring exit counted as current when its generation matched the entry's, but a key load or
a newer prep changes the generation only at the end of its cycle. An exit in that same cycle was
stored and recorded: the stored H of the old key stood for the loaded slot, or the H of a
replaced prep was written over the rows of the H that stayed recorded. Such an exit is now
stale. Ignoring only the H record, which was tried first, still let the exit overwrite the rows,
and the engine bench failed on it (window 102).

Power-down faults (a6b2e00, 8892f27, 5e22e40, 6822663, 79d73c1)
---------------------------------------------------------------

Egress cleared its tag store when ``eng_on`` fell, so a TLP whose MAC DW0 had left lost the rest
of its MAC. The framer recorded a cut only when the cut TLP's last beat left egress, which could
be after power-up and a key reload, so a load was accepted that had to be refused and good loads
were undone. A ``pwr_iso_en`` pulse of 2 or 3 cycles cut the framer's window but never reached the
engine reset, so the engine kept the cut window's state. The sequencer now holds a request until
the engine reset step, the framer records every cut when ``iso_req`` is seen, and egress and the
format unit count the cut TLPs until they end.

Late MAC behind another sub-stream's prep (a0c7233, 96bc478, 38ef0c5)
----------------------------------------------------------------------

A window's first block past its opening, which holds the PCRC's keystream of a TLP of 32 to 43
DWs, waited for a ring entry behind four blocks granted just before the start: the previous
window's spare blocks and the opening of the prep that its start issued. The end beat waited 5
cycles and the MAC came 15 cycles after it. Such a TLP is now admitted 5 cycles after its start,
preps wait while the open window's need is unsettled, and a prep that changes slot waits while
the window reads its opening from the store. A reservation rule that kept ring entries free of
preps was tried and dropped: workload 48.78%, one_stream 46.76% and headers3 47.46% busy.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - test
     - run
     - before the mend
     - after
   * - write during the first-beat hold, disable and set switch
     - ``keys``
     - held TLP missing, wrong PCRC under slot 8, watchdog at 150,000 cycles
     - pass, seeds 1 to 10
   * - key load or newer prep in the cycle of a prep's exit
     - engine ``windows``
     - 2 errors (windows 98 and 106)
     - pass
   * - key load right behind a key-set switch, 32 rounds
     - ``keys``
     - MAC errors at all 10 seeds
     - pass, seeds 1 to 10
   * - isolation after a tag is held, egress stalled
     - ``isolation``
     - 13 of 18 trials with MAC DW1 or DW2 sent as 0
     - pass, seeds 1 to 7
   * - cut recorded late, continuing and new loads
     - ``power_cycle``
     - 13 errors
     - pass
   * - ``pwr_iso_en`` pulse of 1 to 8 cycles, open-window variant
     - ``power_cycle``
     - widths 2 and 3: 55 errors and the watchdog
     - pass, seeds 1 to 5
   * - short window, then a long one on another stream
     - ``latency``
     - latency sweep 100 of 100 seeds failed, 13 to 18 cycles
     - sweep passes
   * - long TLP joined to a short one behind another prep
     - engine ``windows``
     - last take at 34 and 35 cycles against 30
     - 27 and 28 cycles

On the merged RTL and benches of 3c0a748 all twelve top-level runs, the three engine runs and
the six unit benches pass. The figures of the throughput runs moved by at most 0.02 points
(workload 51.45%, one_stream 49.18%, headers3 50.06%), and every window of the latency,
one_stream, workload, headers3 and keys runs is within 12 cycles.

Not checked
-----------

The committed rule of the Window rule is not in the pipeline model of the window protocol, which
starts a window only when its TLP is accepted, and ``make model`` was not run. The 8, 10 and 14
cycle bounds of Preps come from an enumeration of the ring's entry rule and from the sweep, not
from a proof. The top-level test of the stale H depends on the engine's schedule to reach the
race, which the bench cannot see. The list entry that drops a window when the framer cuts it
outside isolation needs a ``tl_`` protocol violation and is reached by no run.
