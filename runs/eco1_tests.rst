Release 1.1 test runs
=====================

Release 1.1 drops a grant on arrival when its burst would begin before the
last kept grant ends (Line upstream, Grant queue), so the words of such a
grant are never written to u_stage or discarded. These runs show that the
release's tests fail on release 1.0's RTL at the point of the trace (run
``eco1-trace``), pass on the patched RTL over a sweep around that point, and
catch the inverted discard mutant in a committed run.

Every run was made in copies of the sources as ``make eco-source`` makes
them in ``build/eco1/src``, that is HEAD with ``eco/rtl.patch``,
``eco/scripts.patch`` and ``eco/tests.patch`` applied and the cases written
by the copy's own model. Runs ``eco1-sweep``, ``eco1-sweep-1.0`` and
``eco1-sweep-bad`` used a fresh application of the current patches to HEAD.
The other runs used an earlier ``eco/tests.patch``, which differed only in
``model/sweep_fec.py``, the generator's report of where fec queues its small
frames and the page "Testbench cases". Both versions write the same twelve
cases, byte for byte, and the fec and backpressure cases equal what the
generator writes with default options. In the commands below, ``fixed/`` is
that copy, ``rel10/`` is the same copy with release 1.0's
``rtl/us_grant.sv`` and ``rtl/bilimbi_gtc.sv`` put back from HEAD (the
change that the planted fault ``fix_reverted`` makes), ``mutant/`` is
``fixed/`` with the mutant below, and ``BUILD`` is the scratch build folder.
The fec runs and the mutant's backpressure and fec runs were made in the
simulator (``make sim-*``) and again in the open simulator that the sign-off
command and the sweep script use (``make sim-verilator-*``). Both gave the
same verdicts and error lines, with times 100 to 140 ns apart. The sweeps
and run ``eco1-mutant-range`` used the open simulator's bench, as the sweep
script does. Runs ``eco1-bench-fixed`` and ``eco1-watch-probe`` used the
simulator alone, and run ``eco1-pool`` ran the generator only.

The fec run on both RTLs
------------------------

Run ``eco1-fail-1.0`` is release 1.1's fec case and testbench on release
1.0's RTL::

  cd rel10 && make sim-fec SIM_DIR=BUILD/rel10 SIM_THREADS=2
  cd rel10 && make sim-verilator-fec SIM_DIR=BUILD/rel10 SIM_THREADS=4

  [247414000] tx: ERROR burst 3 (grant 11, line time 598643) was not sent
  [248724000] tb: ERROR counter 0058 reads 5, expected 3
  tb: grants dropped or skipped: '{'hb, 'hc, 'hd, 'he, 'hf}
  BENCH FAIL

The second simulator gave the same two errors at 247523000 and 248832000.
The case numbers only the kept grants, so the last burst is grant 11 here and
grant 14 in run ``eco1-trace``. The line time is the same.

Run ``eco1-fec-fixed`` is the same case on the patched RTL, with the same two
commands in ``fixed/``. It passes in 4.2 s::

  [248724000] tb: counter 0058 = 3 as expected
  tb: bursts 4 expected, 4 seen, 4 matched, 0 missing
  tb: grants dropped or skipped: '{'hb, 'hb, 'hb}
  BENCH PASS

The three drop events carry 11, the number that the next kept grant gets.
Run ``eco1-bench-fixed`` (``make sim`` in ``fixed/``) passed all twelve runs
in 46 s.

Sweep of the fec case
---------------------

``model/sweep_fec.py`` finds the top of its frame counts itself. Run
``eco1-pool`` called the copy's ``case_fec`` at every count from 108 to 124
for frames of 1, 40 and 64 bytes, idle grants of 0, 400, 1,200 and 2,000
bytes and one to three short grants. When the last burst starts, its frames
on T-CONTs 0 and 1 hold 12 pages of the 128, and every small frame holds one
page to the end of the case. Each dropped grant beyond three replaces a grant
of the first burst and frees one more page. The highest accepted count
therefore fills the pool exactly:

.. list-table::
   :header-rows: 1

   * - dropped grants
     - short grants
     - pages of the last burst's frames
     - most frames accepted
   * - 2 or 3
     - 1 (or 2 without the idle grant)
     - 12
     - 116
   * - 4
     - 2 (or 3 without the idle grant)
     - 11
     - 117
   * - 5
     - 3
     - 10
     - 118

One frame more is refused. At 117 frames with one short grant the generator
says ``e_up packet 154 cannot be sent between rx words 37562 and 37415``,
because that frame can be queued only once the last burst's frames free their
pages, after the word by which the last burst needs it.

For each frame size, idle grant and number of short grants at the top of its
grid, the script asks the generator for one more frame at a time from 110
until the case is refused, and adds a point at the last count accepted. The
full grid holds 92 fixed points and 21 such points, the corner grid 24 and 6.
Both hold 112 frames of 40 bytes behind the idle grant of 1,200 bytes. In
runs ``eco1-sweep`` and ``eco1-sweep-1.0`` every search gave the count of the
table above, for frames of 1, 40 and 64 bytes alike::

  sweep: s40_i1200_k1 takes at most 116 frames (117: ValueError: e_up packet 154 cannot be sent between rx words 37562 and 37415)
  sweep: s40_i1200_k2 takes at most 117 frames (118: ValueError: e_up packet 155 cannot be sent between rx words 37562 and 37415)
  sweep: s40_i1200_k3 takes at most 118 frames (119: ValueError: e_up packet 156 cannot be sent between rx words 37613 and 37415)

Where the pool leaves too little time to queue the small frames by the end
of the burst at 5500, the generator queues them by the start of the last
burst. It now prints where it queued them (``case fec: small frames queued
by the end of the burst at 5500`` or ``... by the last burst's start``), and
the script counts the second kind as "pass (frames queued by the last
burst's start)", apart from the plain passes. A point fails when its output
holds neither line, and a refused point is counted as refused. Either makes
the script exit with status 1, as does a run without ``BENCH PASS`` as its
last line and exit status 0.

The two runs, in ``fixed/`` and ``rel10/`` respectively::

  python3 model/sweep_fec.py --rtl fixed/rtl --out BUILD/sweep-fixed --grid full --jobs 4
  sweep: 79 pass, 34 pass (frames queued by the last burst's start), 0 fail, 0 refused by the generator

  python3 model/sweep_fec.py --rtl rel10/rtl --out BUILD/sweep-rel10 --grid corners --jobs 4
  sweep: 0 pass, 0 pass (frames queued by the last burst's start), 30 fail, 0 refused by the generator

Run ``eco1-sweep`` took 3 min 56 s, with 3.4 to 6.8 s of simulation a point,
and exited with status 0. Run ``eco1-sweep-1.0`` took 1 min 38 s and exited
with status 1.

.. list-table::
   :header-rows: 1

   * - option
     - values on the patched RTL (``eco1-sweep``)
     - values on release 1.0's RTL (``eco1-sweep-1.0``)
   * - ``--tiny-size``
     - 1, 8, 16, 24, 32, 40, 48, 56, 64 bytes
     - 1, 16, 32, 40, 64 bytes
   * - ``--tiny-frames``
     - 25, 60, 100, 110, 112, 115, 116, 117, 118
     - 25, 60, 100, 110, 112, 116, 117, 118
   * - ``--idle-bytes``
     - 0, 400, 1,200, 2,000
     - 0, 1,200, 2,000
   * - ``--short-drops``
     - 1, 2, 3
     - 1, 2, 3
   * - points
     - 113
     - 30
   * - pass
     - 79
     - 0
   * - pass (frames queued by the last burst's start)
     - 34
     - 0
   * - fail
     - 0
     - 30 (7 of them with the frames queued by the last burst's start)
   * - refused by the generator
     - 0
     - 0

In run ``eco1-sweep`` the frames were queued by the last burst's start at
every point of 48 to 64 bytes from 100 frames up (27 points) and at 7 points
of 40 bytes: 100 frames with no idle grant and three short grants, 100 frames
behind 1,200 or 2,000 idle bytes with two short grants, and every point from
115 frames up. No point of 32 bytes or less was queued so. At 112 frames of
40 bytes the frames are still queued by the end of the burst at 5500.

Only 13 of the 30 failures on release 1.0's RTL are the lost burst, and the
other 17 show only the changed rule. Release 1.0 sends the last burst there,
but its dropped grant has taken the small frames, so the Ind byte of the last
burst differs from the model (``burst 3 (grant 11) differs from byte 9 of
790: got 00, expected 02``).

.. list-table::
   :header-rows: 1

   * - small frames
     - last burst lost on release 1.0 (``eco1-sweep-1.0``)
     - Ind byte only
   * - 1 or 16 bytes
     - never
     - every point (12)
   * - 32 bytes
     - behind 2,000 idle bytes
     - none or 1,200 idle bytes
   * - 40 bytes
     - 100 to 118 frames behind 1,200 or 2,000 idle bytes, one to three short grants (9 points)
     - 25 or 60 frames, or no idle grant
   * - 64 bytes
     - every idle size (3 points)
     - none

Run ``eco1-sweep-bad`` checked that the script does not pass what it could
not check. A scratch driver loaded the script from a copy of ``fixed/`` whose
generator leaves out its queuing line for frames of 8 bytes, and ran five
points of one short grant behind 1,200 idle bytes on a stand-in bench that
kills itself with SIGSEGV at the point of 16 bytes and runs the patched bench
elsewhere. It also started the count search at 119 frames, which is refused::

  sweep: s1_i1200_k1 refused at 119 frames already
  sweep: 1/5 n100_s8_i1200_k1 fail, the generator does not say where the small frames are queued
  sweep: 2/5 n100_s16_i1200_k1 fail, no verdict (exit -11, last line '')
  sweep: 3/5 n120_s1_i1200_k1 refused, ValueError: e_up packet 154 cannot be sent between rx words 37562 and 37415
  sweep: 4/5 n100_s40_i1200_k1 pass, 3.8 s
  sweep: 5/5 n100_s64_i1200_k1 pass (frames queued by the last burst's start), 6.1 s
  sweep: 1 pass, 1 pass (frames queued by the last burst's start), 2 fail, 2 refused by the generator

The script exited with status 1.

The inverted discard mutant
---------------------------

The sign-off command's mutant list names this mutant as ``chk_valid``
inverted in the staging reader's discard condition (``rtl/us_stage_reader.sv``,
line 247). It was applied by hand. The reader then holds a checked header
that is older than the grant due instead of skipping its words::

  -          end else if (chk_valid && (seq_older || seq_same)) begin
  +          end else if (!chk_valid && (seq_older || seq_same)) begin

Run ``eco1-mutant-discard`` is ``make sim SIM_DIR=BUILD/mutant`` in
``mutant/`` (all twelve runs), then ``make sim-verilator-backpressure`` and
``sim-verilator-fec``. Backpressure fails and the other eleven runs pass,
fec among them::

  [220851000] tx: ERROR burst 0 (grant 12, line time 495411) was not sent
  [230329000] tx: ERROR burst 1 (grant 15, line time 545619) was not sent
  [241982000] tb: ERROR counter 0058 reads 14, expected 12
  [241982000] tb: ERROR counter 005c reads 2, expected 0
  BENCH FAIL

The RTL's assertions were left in, and none reported. Release 1.1's fec case
drops its grants on arrival and writes no staging word for them, so it has
nothing to discard and can't catch this mutant. Backpressure drops its grants
at their start with UP_EN low (``--slow-frames 100``, ``--drop-gem-lead
600``, the generator's defaults). Its short grant falls due while
us_payload still writes the frames of 1 byte, and the header that it leaves
must be skipped.

Run ``eco1-mutant-range`` wrote backpressure at other option values and ran
each point on the benches of the patched and the mutant RTL, four points at a
time::

  python3 model/gen_cases.py --out CASES --slow-frames N --drop-gem-lead L backpressure
  Vbilimbi_gtc_tb +test=backpressure +case_dir=CASES/backpressure +period_ns=6.43

.. list-table::
   :header-rows: 1

   * - ``--slow-frames``
     - ``--drop-gem-lead``
     - patched RTL
     - mutant
   * - 50, 60, 70, 80, 90, 94
     - 600
     - case refused (the short grant would fall due after the frames are written, by the generator's estimate)
     - not run
   * - 95, 100, 110, 112
     - 600
     - pass
     - fails (burst 0 not sent)
   * - 100
     - 25, 300, 900, 1,150, 1,200
     - pass
     - fails (burst 0 not sent)
   * - 113, 120
     - 600
     - case refused (e_up send windows)
     - not run

The page "Testbench cases" of the test patch now gives ``--slow-frames``
as 95 to 112 frames, the range that the generator accepted in run
``eco1-mutant-range``, with the two reasons for refusal in the table above. An earlier version of the page gave
about 70 to 110 frames.

The watch of the appended frames
--------------------------------

The testbench appends four empty frames after the case's last frame, each
with a correct BIP, a PLOAMd for another ONU, an empty map and idle GEM
frames. Once the case's checks are done it raises its watch on e_dn and
tx_burst_en and reads the 22 counters (0x0040 to 0x0074 and the eight
TCONT_DROP). It then runs to 256 rx words past the case's last word
(``APPENDED_WATCH_WORDS``), or past the point where the checks ended if that
is later, and reads the counters again. Any e_dn packet other than a read
answer, any tx word with tx_burst_en high and any counter that moved fails
the run. In fec (run ``eco1-fec-fixed``) the counters are compared from rx
word 38543 to 39458, 514 words into the first appended frame, which covers
its PCBd. The other three appended frames are never driven.

Run ``eco1-watch-probe`` ran fec in the simulator
(``make sim-fec SIM_DIR=BUILD/probe-NAME``) with three changed copies of
``tb/tb_phy_rx.sv``:

.. list-table::
   :header-rows: 1

   * - change to the appended frames
     - result
   * - one bit of the first frame's BIP flipped
     - ``tb: ERROR counter 0040 moves from 0 to 1 after the case's work``, BENCH FAIL
   * - the first frame's PLOAMd sent to the block's own ONU-ID
     - ``e_dn: ERROR packet of type 5 in the idle fill or the appended frames, header 50000000``, BENCH FAIL
   * - one bit of the second frame's BIP flipped
     - BENCH PASS (the run ends before that frame)

Run ``eco1-sweep-1.0`` also shows the watch at work. At 100 frames of 64 bytes
behind 2,000 idle bytes, release 1.0 sent the drop events of grants 14 and 15
after the case's work. The second came inside the appended frames::

  [251583000] e_dn: ERROR packet of type 6 in the idle fill or the appended frames, header 6200000f
  [254716000] tb: ERROR counter 0058 moves from 3 to 5 after the case's work

Testbench time
--------------

The requirement holds the twelve runs under 40 s together, and a sign-off of
release 1.0 from a clean checkout summed them at 37.0 s. Release 1.1's runs
take the same rx words as release 1.0's in every case (the line counts of
every ``rx.hex`` match), and the watch of the appended frames and the last
counter reads add 15 us of simulated time to 5,577 us, 0.3%. Runs
``eco1-bench-time-base`` (release 1.1) and ``rel10-bench`` (release 1.0), made
one after the other with the function checks at four jobs on a loaded
machine, summed 44.71 s and 47.29 s, so the sum follows the machine's load,
not the patch.

No run carries padding that can go without a check. Every run ends one frame
after its last case frame starts, plus the 256-word watch, the first frame
of each is needed for lock, and offsets (about 10.7 frames, the longest) is
made of its lock, sync-loss, two relock and final lock frames, which the
latency check needs too. Cutting the idle tail of the last frames would save
up to about 4 s over all runs but would end the runs before the appended
frames, so it was not done. The whole sign-offs of this release summed
40 to 45 s while other jobs shared the machine. The release run's figure is
in ``runs/release_1_1.rst``.

Not run
-------

- The full sweep grid on release 1.0's RTL (only its 30 corner points).
- Run ``eco1-pool`` was not repeated with the current patches. The count
  searches of runs ``eco1-sweep`` and ``eco1-sweep-1.0`` covered 110 to 119
  frames at 21 of its settings and found the same tops.
- The sweeps in the simulator of ``make sim-*`` (both used the open
  simulator's bench only).
- The status-drop mutant of backpressure (bit 2 of the amount added to
  0x0074) and its ``--drop-gem-lead`` range on release 1.1's case.
- Gate-level simulation and the sign-off command's function checks.
