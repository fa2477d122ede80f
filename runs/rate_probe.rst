Staging write rate after the port rule
======================================

Run ``rate-probe`` measured the small-frame bound of the staging writer on
the RTL of commit ffa2068 and again after the mend of commit f770580, with
the case of Staging write rate behind a used lead (``runs/eco1_rate_probe.rst``):
one burst of a 3,000-byte grant for T-CONT 0 in frames of 1,500 bytes, a
grant of N (5 + S) bytes for T-CONT 1 (cap 127) with N frames of S bytes, and
a 200-byte grant for T-CONT 0. Each point is a case of its own, written by a
scratch case function outside the project into the testbench's fec run, at
divider phase 0 and an rx_pclk period of 6.43 ns, seed 909.

Cause
-----

A grant that starts while it is written commits at once and frees the pages
that it has already stepped past, one free command each. The apply side only
checked that the writer issued no command in the same cycle, but a command
holds the queue port for two cycles, so a free issued in S_GEM delayed the
next descriptor read, one in S_GEM_HEADER the payload read, and one at the
end of a payload kept S_GEM_WAIT two more cycles. A state count over the
small-frame grant gave 18 cycles a frame before its start, 22 while the
start's frees went out, and 18 after them. Release 1.1, with no live commit,
took 18 throughout.

The mend keeps frees and rewinds off the port in the cycle before the
writer's descriptor or payload read and while a payload's last words can
still be written, and issues the descriptor read from S_GEM when the port is
free. A frame of 1 or 4 bytes then takes 17 cycles before and after the
start, and one of 8 bytes 18.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - frame bytes
     - release 1.1
     - ffa2068
     - port rule alone
     - f770580
   * - 1
     - 58
     - 56
     - 58
     - 63
   * - 4
     - 71
     - 68
     - 70
     - 77
   * - 8
     - 87
     - 84
     - 87
     - 98
   * - 16
     - 127
     - 127
     - not run
     - 127

The figures are the largest N sent with the burst whole. At the first failing
N the small-frame grant is sent whole, the grant after it is skipped and
0x005C reads 1; one frame more also cuts the small-frame grant about 4 bytes
before its end. A second seed (313) gave the same boundaries, and so did the
bench built in Verilator. At divider phase 1, 8 bytes failed from 85 on
ffa2068 and 4 bytes passed at 78 on f770580. The same case on release 1.1's
RTL and model gave the recorded 58, 71 and 87.

The twelve testbench runs pass on f770580 in the simulator, and workload and
fragment in Verilator. The sum of the twelve runs did not change measurably
(about 40 s for both RTLs, back to back at a machine load of about 3.7).

Not run
-------

* The scratch case function and the state counter are not part of the
  project. The cases that check the bound in the testbench are listed on the
  Verification page.
* Frames longer than 24 bytes were not measured, since u_stage fills in this
  case.
* Equivalence, layout and sign-off were not run on this change alone.
