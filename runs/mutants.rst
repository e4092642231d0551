Mutants
=======

The first mutation run (``signoff run signoff/caladesi_iopt.toml --only
lock,design,bench,mutants``, commit ``610f7be``) caught 24 of 30 drawn over
all modules, against 26 needed::

  FAIL  mutants      1 of 2 items passed, 244 s
        fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Three survivors were answered with better tests (commit ``b1ea7b0``):

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Test that now catches it
   * - ``bank_lookup.sv:63``, set bit 2 stuck at 0
     - sets s and s+4 share a row, so keys are walked again
     - translation run: four keys in a set and four in the set one bit away,
       in every bank and for every set bit, then all asked again with no new
       walk allowed
   * - ``invalidation_merge.sv:35``, fourth slot not counted
     - a fifth invalidation enters while four are in flight
     - translation run: twelve page invalidations back to back, each
       acknowledged, each key walked exactly once afterwards
   * - ``skid_buffer.sv:35``, fill bit 28 stuck at 0
     - frame bit 25 is lost on every fill
     - every run: the walker's frames are scrambled so every bit is set

The second run caught 27 of 30 and 17 of 20 in control logic, and passed::

  PASS  mutants      2 of 2 items passed, 226 s

Three more survivors were answered in commit order after that:

* ``tracker_pair_prefix.sv:23``: the ordering run repeats its first trial
  with the held entry at all 48 ring positions and 0, 2 or 6 entries of
  another stream between it and the owned ordered header.
* ``toggle_handshake_receiver.sv:36``: reset_both holds the sensor reset
  across a core reset until ``request_ready`` rises, then reads READOUT 40
  times; it must read 0 until a real readout arrives.
* ``tracker_allocation.sv:114``: the ordering run holds an older entry at
  each ring position and puts a younger entry of its stream one to four
  positions behind it after the wrap (192 pairs).

The third run caught 28 of 30 and 19 of 20 in control logic::

  PASS  mutants      2 of 2 items passed, 211 s

Three survivors remain and are listed as weaknesses of the testbench:

* ``toggle_handshake_sender.sv:30`` (threshold sent again and again) and
  ``bank_row_writer.sv:207`` (victim way does not rotate) change nothing that
  the specification bounds: the re-sent threshold is the same value, and no
  replacement policy is specified. No test was written.
* ``dispatch_queue.sv:41`` (a payload bit of bank 3's queue when it shifts):
  no legal traffic tried so far puts two entries in one bank's queue, because
  ingress credits and the room check keep the queue short. Whether the second
  slot is reachable from the ports has not been proved.
