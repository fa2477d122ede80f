Grants shorter than their PLOAMu and DBRu
=========================================

The specification lets a grant be shorter than its PLOAMu and DBRu: it then
carries only their first D bytes, and its message is still taken from the
buffer (Core upstream, Data bytes). The reference model refused such grants,
so no case had sent one and the block's behaviour there was untested.

The model now cuts the PLOAMu and DBRu to the grant's data bytes (commit
37b2116), with a model self-check for cuts of 8 and 15 bytes without FEC and
FEC grants of 16 and 20 bytes, and every committed case came out unchanged.
The idle_gem case then gained a burst of four such grants (commit 721090e):

.. list-table::
   :header-rows: 1

   * - L
     - FEC
     - D
     - sent
   * - 8
     - no
     - 8
     - the first 8 bytes of message 1's PLOAMu
   * - 16
     - yes
     - 0
     - 16 zero bytes, message 2 taken
   * - 20
     - yes
     - 4
     - the first 4 bytes of message 3's PLOAMu and 16 parity bytes
   * - 14
     - no
     - 14
     - message 4's whole PLOAMu and the DBRu's occupancy byte, its CRC cut

The next PLOAMu grant must send no message (Message-ID 0x04), and the burst's
Ind byte must show a message waiting. The block passed on the RTL of run
``lookahead``. The test was seen to fail twice: with one expected byte of the
cut PLOAMu changed in a scratch copy of the case::

  tx: ERROR burst 0 (grant 0) differs from byte 15 of 68: got 4f, expected 4e

and with a case written by a scratch model in which the grant of 16 bytes
leaves its message in the buffer (``got 18, expected 12`` at the 20-byte
grant's Message-ID).

The sign-off command's function checks on that commit (run
``function-cut-ploamu``) passed: lines 95.77% and branches 92.00% against
95.61% and 91.59% before, with six more points covered in us_payload and the
staging reader, and 28 of 30 and 19 of 20 mutants caught, with the same three
survivors. The twelve runs took 25.4 s in the simulator one after another.

Not checked: a DBRu-only grant shorter than its DBRu, and a cut DBRu with a
non-zero occupancy, since the idle_gem T-CONTs hold no upstream frames.
