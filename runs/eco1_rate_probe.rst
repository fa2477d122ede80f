Staging write rate behind a used lead
=====================================

us_payload writes a GEM frame of a few bytes more slowly than the line sends
it, and only the words already in u_stage cover the difference (Core
upstream, Rate). The specification puts the limit at about 60 frames of
1 byte in a grant that follows a grant of its burst that has used the 1 KB
lead. Run ``eco1-rate-probe`` measures that limit on release 1.1's RTL for
frames of 1, 4, 8 and 16 bytes, and checks the same grant placed first in its
burst.

Probe case
----------

Each point is a case of its own, written by a scratch case function in a
copy of release 1.1's sources (HEAD with the ECO patches, as ``make
eco-source`` builds it). The function is not part of the project. It writes
the case under the name ``fec`` so that the testbench's ``fec`` run takes it,
and it refuses to write a case in which the model drops a grant or the
small-frame grant carries other frames than its own.

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 52

   * - grant
     - T-CONT
     - bytes
     - content
   * - 0
     - 0
     - 3,000
     - GEM frames of 1,000 to 1,500 bytes, which us_payload writes faster than the line sends them
   * - 1
     - 3
     - N x (5 + S)
     - N GEM frames of S bytes, queued before the map arrives
   * - 2
     - 1
     - 400
     - frames of 64 to 1,200 bytes
   * - 3, 4
     - 1, 0
     - 400, 380
     - a second burst at byte 12,500, with a PLOAMu

In the main series the first three grants form one burst, so grant 1 starts
at burst byte 3,010 behind grant 0. In the first-in-burst series grant 0 is
a burst of its own, and grants 1 and 2 form a burst 1,000 bytes after its end,
so us_payload can fill u_stage with grant 1's words before that burst starts.
T-CONT 0 has a cap of 48 pages and T-CONT 3 a cap of N + 8 pages, at most 127
because the cap field (TCONT_CFG bits 22:16) holds 7 bits.

Commands
--------

You build the bench once with the rule of ``tools/sim.mk`` and run every point
with the arguments that ``make sim-<run>`` passes, two points at a time::

  python3 model/gen_cases.py --out CASES/lead1_59 --rate-frames 59 --rate-size 1 fec
  $BENCH +test=fec +case_dir=CASES/lead1_59/fec +period_ns=6.43

``--rate-first`` selects the first-in-burst series. A point is named by its
series, frame bytes and N (``lead1_59`` holds 59 frames of 1 byte behind the
lead, ``first4_115`` 115 frames of 4 bytes first in the burst). 28 points were
run, one of them void, and each took 4 to 7 s of simulation.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - frame bytes
     - largest N that passes
     - smallest N that fails
     - points run
   * - 1
     - 58
     - 59
     - 10, 30, 45, 52, 56, 58 pass, 59, 60, 80 fail
   * - 4
     - 71
     - 72
     - 65, 70, 71 pass, 72, 73, 76, 90, 115 fail
   * - 8
     - 87
     - 88
     - 87 pass, 88, 90 fail
   * - 16
     - 127 (cap limit)
     - none
     - 120, 127 pass

The first-in-burst series passed at every point that was run: 100 and 104
frames of 1 byte, 115 of 4 bytes, 127 of 8 bytes and 127 of 16 bytes.

Failure mode
------------

At the smallest failing N the small-frame grant is sent whole, but the header
of grant 2 is not in u_stage when grant 1 ends. The burst ends there, grant 2
is skipped, and the counter of skipped grants (0x005C) reads 1. In point
``lead1_59`` grant 1 holds burst bytes 3,010 to 3,363, and the bench finds the
first difference 4 bytes later::

  [183313000] tx: ERROR burst 0 (grant 0) differs from byte 3368 of 3764: got 00, expected de
  [183313000] tx: ERROR burst 0: laser on for 1685 words, the burst needs 1883 (3764 bytes from bit 11)
  [247111000] tx: ERROR burst 1 (grant 3) differs from byte 7 of 790: got 2b, expected 63
  [248832000] tb: ERROR counter 005c reads 1, expected 0
  tb: grants dropped or skipped: '{'h2}

With a few more frames a data byte of grant 1 is missing while it is sent.
Grant 1 is cut and skipped, grant 2 is dropped behind it, and the counters of
dropped grants (0x0058) and skipped grants (0x005C) both read 1. Beyond that
the cut falls at the same byte whatever N is:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - points
     - first byte that differs
     - frames of grant 1 sent
   * - lead1_80
     - 3,370
     - 60
   * - lead4_73, lead4_76, lead4_90
     - 3,662
     - 72, and 4 bytes of the next
   * - lead8_90
     - 4,166
     - 88, and 12 bytes of the next

The second burst then differs at its BIP byte (byte 7), because the BIP is
carried only over the bytes that were sent. That is a consequence of the cut
and not a separate fault.

Against the estimate
--------------------

The specification's estimate of about 60 frames of 1 byte holds. The burst
fails from 59 frames, and grant 1 itself is cut after 60. If the lead is
taken as 1 KB at 1.30 bytes per core_clk cycle (about 790 cycles), each
frame uses about 13.4 cycles of it for 1 byte, 11 cycles for 4 bytes and
9 cycles for 8 bytes. That agrees with a write cost of about 18 to 19 cycles a
frame. Frames of 16 bytes did not use up the lead within the cap, which
agrees with the rate table, where such frames are written at about the line's
rate. Note that the first grant to be lost at the limit is the one behind the
small-frame grant, so the bound applies to the burst and not only to the
grant that carries the frames.

The reference model sent every grant of every case, and the generator wrote
each case with both bursts whole. The model bounds only how far ahead
us_payload may read (``model/gtc/schedule.py``) and does not model the write
rate, so it expected all the failing points to pass.

Refused and void points
-----------------------

The generator refused these cases, so the series stop below them:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - message
   * - 1 byte behind the lead, N of 103 or more
     - e_up packet 3 cannot be sent between rx words 27762 and 28463
   * - 1 byte first in its burst, N of 105 or more
     - e_up packet 3 cannot be sent between rx words 29015 and 29475
   * - 4 bytes, either series, N of 116 or more
     - e_up packet 129 cannot be sent between rx words 27890 and 27808

The generator accepted 8 and 16 bytes up to 128 frames. The first point of
16 bytes (120 frames, cap 128) was void. The value 128 does not fit the 7-bit
cap field, so T-CONT 3's cap read as 0, every one of its frames was dropped
(counter 0x030C read 120), and the Ind byte of the burst differed. The
generator does not check the cap's range. The point was run again with a cap
of 127 and passed.

Not run
-------

* No waveform of u_stage was taken, so the fill level when grant 1 starts is inferred from the case, not observed.
* The points ran only in the open simulator's bench, at divider phase 0 and an rx_pclk period of 6.43 ns, with one seed.
* The first-in-burst series was not pushed past the generator's refusals, and frames of 1 byte were not run there beyond 104.
* No boundary was found for 16 bytes, and no other frame size, FEC grant or PLOAMu in the small-frame grant was tried.
* The model and the scratch case function were not changed in the project.
