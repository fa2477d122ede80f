Verification
============

The block is verified against a Python reference model (``model/``) by a
self-checking top-level testbench (``tb/``). The model builds each test's
stimulus and expected results and writes them as case files into
``tests/cases/``. Its generator, ``model/gen_cases.py``, writes every case
again from scratch, and the files say that they are generated. The testbench
reads them and judges the design only at its ports.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` with these files. Numbers are
hexadecimal unless stated.

``rx.hex``
  One 16-bit word per rx_pclk cycle, in order, as ``$readmemh`` reads it. The
  testbench drives word 0 on the first rx_pclk cycle after it releases
  rx_rst_n and the following words on the following cycles.

``cfg.txt``
  Register writes to make before traffic, one per line as ``W ADDR DATA``,
  and Port-ID map words as ``W 001C DATA`` like any other write. Lines that
  start with ``#`` are comments.

``eup.hex``
  The e_up words to send, one per line, 33 bits: bit 32 is e_up_last and bits
  31:0 are e_up_data. Configuration packets of cfg.txt are not repeated here.

``edn.hex``
  The expected e_dn data (type 0x1) and PLOAMd (type 0x5) packets in the
  order in which they end on the line, in the same 33-bit form. Because e_dn
  gives a waiting PLOAMd priority, data packets and PLOAMd packets are each
  compared in their own order. Read responses and status events are not
  listed; the testbench checks those from what it asked for.

``tx.txt``
  The expected bursts in order. Each burst starts with a line
  ``B TIME NBYTES FIRSTGRANT`` (decimal): TIME is the line time of the burst's
  first preamble bit in downstream bit times after the first bit of the first
  Psync in rx.hex reached the rx pins, without the block's constant offset
  T_FIX; NBYTES is the number of bytes of the burst from its first preamble
  byte to its last byte; FIRSTGRANT is the sequence number of its first grant.
  The burst's bytes follow, 16 to a line, as on the line (scrambled).

``meta.txt``
  ``KEY VALUE`` lines: the Psync bit offset, the number of frames, the number
  of grants, expected counter values (``COUNT ADDR VALUE``) and anything else
  that a test of this case needs. tests/cases/README.rst lists the keys.
