Host tools
==========

The host tools in ``tools/host`` control the correlator board from a PC on
its network. They send register reads and writes in UDP datagrams to port
50200 of the board, load forests into the scorer's banks, read the spy
buffers and compare the spied outputs bit by bit with the bit-exact model in
``model/``. Payload layouts, registers and the bank and spy rules are those
of the Correlator interface.

You run the tools from the repository root with Python 3.11 and numpy, the
same packages that the model needs. They use an ordinary UDP socket, so no
special rights are needed. The operating system finds the board's MAC
address by ARP, which the board answers. The PC needs an address on the
board's network, such as 192.168.10.100/24, and ``--board`` names the board
by the IP_ADDRESS it was built with.

.. code-block:: sh

   python3 -m tools.host read 0x0000
   python3 -m tools.host read --board 192.168.10.2 0x0030 9
   python3 -m tools.host load-forest tests/cases/forest_shallow.json
   python3 -m tools.host spy-dump --out spy.json
   python3 -m tools.host spy-compare --dump spy.json

Commands
--------

============= =====================================================================
Command       Action
============= =====================================================================
read          reads ``COUNT`` consecutive words from ``ADDRESS`` (default one)
              and prints address, data and status of each
write         writes ``DATA ...`` to consecutive words from ``ADDRESS``
load-forest   loads a forest file into the inactive bank, reads it back and
              selects it
spy-dump      freezes the spy buffers, reads them with the settings that the
              model needs and writes a dump file
spy-compare   compares spied outputs with the model, from the board or from a
              dump file
============= =====================================================================

Every command prints its progress as it runs. The exit status is 0 when
every step succeeded, 1 when the board refused a request with bus_error or a
check failed (a read-back difference, a refused bank, any mismatch in the
comparison), and 2 when the command could not run at all, for example
without an answer from the board, with a malformed ``--board`` address or on
an unreadable file.

Options
-------

The link options are accepted by every command. ``spy-compare --dump``
ignores them.

==================== ================= ==========================================================
Option               Default           Meaning
==================== ================= ==========================================================
``--board``          192.168.10.1      board IPv4 address
``--port``           50200             board UDP port
``--timeout``        0.05              seconds to wait for the answer to a frame
``--retries``        3                 resends of a frame that got no answer
==================== ================= ==========================================================

==================== ============== ==========================================================
Command option       Command        Meaning
==================== ============== ==========================================================
``--bank``           load-forest    bank to load, the inactive bank by default
``--no-select``      load-forest    load and read back, but keep the active bank
``--out``            spy-dump,      dump file to write
                     spy-compare
``--no-freeze``      spy-dump,      read without sending a freeze, for a spy that a lane
                     spy-compare    error trigger has frozen
``--rearm``          spy-dump       re-arm the spy after reading it
``--dump``           spy-compare    compare this dump file instead of the board
``--forest``         spy-compare    forest file to use instead of the spied bank
``--track-window``   spy-compare    TRACK_WINDOW to use instead of the spied value
``--jet-cone``       spy-compare    JET_CONE to use instead of the spied value
``--nf``             spy-compare    feature count, 8 or 9, instead of BUILD bits 3:0
``--sort``           spy-compare    order of the bit table, ``bit`` (default) or ``count``
==================== ============== ==========================================================

Register access
---------------

The tools pack up to 64 requests into one datagram, the limit of the
Correlator interface, and send the next datagram only after the answer to
the previous one has arrived. A datagram that gets no answer within the
timeout is sent again with the same sequence number. This is safe because
every request carries an absolute address. The socket is connected to the
board's address and port, so the operating system passes on only the
board's datagrams. Answers with another sequence number, and datagrams that
are not a well-formed answer, are skipped. An answer whose count, operations
or addresses do not match the request, or whose write data differ from the
data sent, stops the command with exit status 2.

The board drops a request whose length is not 4 + 8N bytes for its count N,
and it drops requests that arrive while its receive buffer is full. Both
show as a missing answer and a resend. DROP_LENGTH and DROP_OVERFLOW count
them, and ``read 0x0030 9`` prints all the drop counters.

Each response carries its own status. ``read`` and ``write`` print
``bus_error`` beside every refused request and go on with the others. The
other commands stop at the first frame with a refused request and name every
refused address in it.

Loading a forest
----------------

``load-forest`` takes a forest file in the model's JSON format, as written
by ``python3 -m model.train``, and follows the bank rules of the Correlator
interface.

#. It checks the file against the rules of the Specification's Forest files
   section before it sends any request. A file with the wrong number of trees
   or list entries, a value out of range, or a split on index 8 below
   threshold 15 in an eight-feature file stops the command with exit status
   2 and leaves both banks as they were.
#. It reads BUILD and compares the scorer's feature count in bits 3:0 with
   the ``features`` count of the file. A nine-feature forest on an
   eight-feature build stops the command before any write, because that
   scorer would read the quality code as 0. An eight-feature forest loads on
   either build and scores the same on both.
#. It reads FOREST_SELECT and writes the same bank back. That select is
   acknowledged only once no earlier select is pending, so the table writes
   that follow meet a settled active bank. A bus_error here stops the command.
#. It writes the 992 split and leaf words of the inactive bank in 16 frames.
   If you give ``--bank`` with the active bank, the command stops before any
   write, because the board refuses writes to the active bank.
#. It reads the 992 words back and compares them with the written words. A
   leaf is written sign-extended to 32 bits, so a read returns the written
   word exactly.
#. It writes the bank to FOREST_SELECT. A select that ends with bus_error is
   repeated up to four times, because the processing domain takes the
   requested bank later. The command then reads FOREST_SELECT and requires the
   new bank.

Every event that starts after the acknowledge is scored with the new forest.

Reading the spy buffers
-----------------------

``spy-dump`` reads SPY_CONTROL. When the spy is armed it writes the freeze
bit and polls SPY_CONTROL until the frozen bit is set, for at most 200 polls.
It then reads BUILD, TRACK_WINDOW, JET_CONE, FOREST_SELECT and all 992 words
of the active bank, so that the dump holds everything the model needs. Next
it reads SPY_LAST_INDEX and every recorded event, oldest first, ending at
the frozen event.

For each event the tool reads the input frame window of all 30 lanes (six
36-bit words in twelve 18-bit halves per lane) and the 47 words of the output
record. It rebuilds the 216-bit input frames and decodes the record into the
four 184-bit output payloads, the bundle tag, the output tag, the dense flag
and the 30-bit emptied mask. A word with a bit set where the window holds zeros stops the
command, because it shows a readout fault.

The dump file is JSON. It holds the settings, the forest in the model's
format, SPY_CONTROL and SPY_LAST_INDEX fields and one entry per event with
frames and payloads as hex numbers and the dense flag as 0 or 1. An entry
without the dense flag makes the file malformed. You can keep it and compare
it later without the board.

The comparison report
---------------------

``spy-compare`` runs the model on the spied input frames of every event with
the spied emptied mask, as the specification's section on spy buffers
requires. It takes the mask as it stands because a late lane, or a lane
still qualifying after relock, cannot be recognised from its frame. The model
sees the settings and the forest that were read with the dump, or those you
give with the options. It runs with the NF of BUILD bits 3:0, which the dump
holds as well, unless you give ``--nf``. A model with another NF than the
board's counts a mismatch in the score bits of every candidate whose quality
split goes the other way. A forest file given with ``--forest`` must not need more
features than the NF of the comparison, from the dump or from ``--nf``.
Otherwise the command stops with exit status 2.

Bits are numbered within the 184-bit payload of an output lane, bit 183
first on the wire. Each bit is named by its candidate rank (output lane
``r div 2`` carries ranks ``r`` and ``r + 1`` from the top) and its field, for
example ``rank 2 score[2]``. Events are numbered from 0, the oldest spied
event.

=========================== ===================================================================
Section                     Contents
=========================== ===================================================================
Mismatches per output bit   every lane and bit with a nonzero count, the field of the bit, the
                            number of events in which it differed from the model and a verdict
Output timing               each lane whose mismatching outputs equal the model output of the
                            previous event (late) or of the next event (early), and output tags
                            that carry a neighbour's tag
Other faults                output tags that differ from the bundle tag, lanes whose frame fails
                            its CRC, sync or tag but which are missing from the emptied mask,
                            dense flags that differ from the model's, and readout faults such as
                            a frozen tag that differs from the newest event
Summary                     counts of all the above and the result, PASS or FAIL
=========================== ===================================================================

The verdict column says ``stuck at 0`` or ``stuck at 1`` when the spied bit
kept one value over four or more compared events, and ``late`` or ``early``
when at least two of its mismatches lie between spied neighbours and every
one of them repeats the model bit of the previous or next event. A bit that
the model sets in every event cannot be told from a bit stuck at 1, so the
verdict is a hint and the count is the result.

A lane counts as late or early only in events with spied neighbours on both
sides. When both neighbours have the same output, as two empty lanes do, the
event shows no direction and is counted apart.

The dense flag is compared like one more output bit. The model sets it when
the scan of any valid muon stops inside the muon's φ window (Specification,
Matching). The summary gives the number of events that the model finds dense
and the number of events whose spied flag differs, and an event with a
different flag counts as an event with a mismatch.

When the spy was frozen on an event whose output frames never arrived, the
newest output record still holds an older event. The tool then skips the
newest event and says so in a note. Jumps in the bundle tags, as after a
processing reset, are reported as notes too.

The result is FAIL, with exit status 1, on any bit mismatch, output tag
mismatch, dense flag mismatch, emptied mask fault or readout fault, and when
no event could be compared.

Known limits
------------

The settings and the forest are read after the freeze. A window write or
bank select made during the 48 spied events is not visible in the dump and
shows as mismatches in the events before it. Compare again with the old
values in ``--track-window``, ``--jet-cone`` or ``--forest`` to confirm.

The UDP transport has not been run against a board. The tests run it
against a fake board on the loopback interface and run every command
through an in-memory loopback. The comparison runs on the spy dumps that
the top-level testbench writes in its ``smoke``, ``spy_stuck`` and
``spy_late`` cases (see the Verification document, section Spy dump and host
comparison).

Tests
-----

The tests in ``tests/host`` run with ``python3 -m pytest -q tests/host`` in
about six seconds. They use a fake board that answers control payloads and
implements the register map, the forest bank rules and the spy windows of
the Correlator interface. Its spy memories are filled with 49 events from the
model's event generator, which contain a CRC error, a tag error and a lane
that is emptied for being late. Events 30 and 31 are the directed events
``dense_cut`` and ``dense_window``, the only dense ones.

======================== ===================================================================
File                     What it checks
======================== ===================================================================
test_host_protocol.py    request and answer bytes worked out by hand, round trips of 1 to 64
                         entries, refused counts, lengths and statuses, board addresses
test_host_registers.py   reads and writes, datagrams of at most 64 requests, resends after
                         lost answers, no answer, bus_error per request, stale and wrong
                         answers, requests of the wrong length
test_host_udp.py         the client and the command line over a UDP socket to the fake board
                         on 127.0.0.1, and no answer from a closed port
test_host_forest.py      loading into the inactive bank, read-back differences, the active
                         bank refused, a select pending or stalled
test_host_spy.py         window addresses, slot order, hand-decoded halves and records, stray
                         bits, the readout of 48 events, freeze time-out, dump files and
                         their dense flags
test_host_compare.py     no fault, a bit stuck at 1 and at 0, one late bit, output one event
                         late and one early, the spied mask applied, flagged lanes missing
                         from the mask, the dense flag stuck at 0 and at 1
test_host_cli.py         each command through the loopback, exit statuses, dump and offline
                         compare
test_host_quality.py     a nine-feature forest loaded into the inactive bank of a nine-feature
                         build and refused by an eight-feature one before any write, an
                         eight-feature forest on both builds, padded on index 8 or split on
                         index 15, a split on index 8 at threshold 10 refused with no table
                         write, files of 31 trees, 14 thresholds or 17 leaves refused, an
                         index of 15 read back as written, a spy dump and comparison of
                         events scored with the quality code, which fails with ``--nf 8``,
                         and a comparison with the NF of BUILD on a one-split forest that
                         fails in score bits alone with ``--nf 8``
======================== ===================================================================
