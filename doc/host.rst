.. ==========================================================================
.. host.rst   Design and user guide of the host utility
.. ==========================================================================

===============================================
Clutter Mitigation Decision Unit: Host Utility
===============================================

1. Design
=========

The host utility ``cmdu`` is the program with which a radar maker runs the
unit from a computer on its Ethernet segment. It reads the unit's status,
reads and writes registers, loads and saves the unit's configuration, loads
a field upgrade through the trial boot, and receives the moment and flag
packets into one file per sweep. It is the Python package ``cmdu_host`` in
``host/``, runs on Python 3.11 with the standard library alone, and talks to
the unit over ordinary UDP sockets. The packets, the command protocol and the
registers are those of the interface document, sections 4 to 7, and the flash
layout and the upgrade procedure those of the design specification, section
15.

Every command has been run against the top-level testbench in its bridge
mode, on both builds, with lost datagrams and power cuts, and ``receive`` on
captures of its cases (runs/host-bridge.md). A move of the unit to another
IP address, the session collision of section 1.2 and the delayed ARP entry of
section 1.4 were not run, and nothing has been run on a device.

1.1 Modules
-----------

The package is divided into the modules given in the following table.

==================== ==========================================================
Module               Contents
==================== ==========================================================
``__main__``         entry point of ``python3 -m cmdu_host``
``cli``              options, command dispatch, text and JSON output, exit codes
``link``             command engine (section 1.2)
``registers``        addresses, field masks and access codes of the interface
                     document, sections 6 and 7, and the names of the status and
                     boot state codes
``flash``            factory flash rule and the flash port operations
``image``            bitstream identity and command walk
``config``           configuration schema, reader, writer, write plan, read-back
``status``           status reads and their decoding
``upgrade``          upgrade procedure and rerun decision
``receive``          packet sources, reassembly and sweep files
==================== ==========================================================

The factory flash rule of Factory Programming, section 1.2 (the part table,
the compared masks, the protected range and the check with its fault texts)
exists once in the project, in ``cmdu_host.flash``. ``scripts/flash_protect.py``
and the flash models of ``model/image_select.py`` import it from there, with
``host/`` added to their import path. The command walk of ``cmdu_host.image``
is the grammar of the image-selection model (specification, section 15.5),
and the model's device load uses the package's walk, so that the grammar is
written once. ``model/unit_config.py`` writes ``cfg/unit.toml`` with the
package's configuration writer (section 5).

1.2 Command engine
------------------

The engine owns one UDP socket bound to the local address of ``--bind`` and
sends every command to the unit address of ``--unit``. At each start it draws
a session number and a first sequence number from the operating system's
random source. It sends one command, waits ``--timeout`` for its reply and,
when none comes, sends the same datagram again with the same sequence number,
up to ``--retries`` more times. The sequence number rises by one after each
reply taken, whatever its status, and counts modulo 65,536. A command that
stays unanswered may or may not have been executed, and the next number
would be dropped as stale if it was not, so the engine draws a new session
before the next command. Such a command ends the operation with exit status
4, except in the waits for a reload of section 1.5 and the setting write of
``reset-transmit``, which go on.

Every command except ``receive`` begins with a read of ID (0x0000). A drawn
session can be the one that the unit executed last, and the unit then drops
the run's commands as stale. When the read of ID stays unanswered, the engine
therefore draws a new session and first sequence number and sends it once
more, with its retransmissions, before it gives up with exit status 4. A new
session is drawn in the same way wherever this document calls for one.

A datagram is taken as the reply only when every condition of the following
table holds. Any other datagram, a stale or foreign reply included, is
ignored and counted, and the wait goes on to the end of its time-out.

==================== ==========================================================
Field                Condition
==================== ==========================================================
source               the address and port to which the command was sent
length               16 bytes, or 16 + 4n for a read with status 0
bytes 0 and 1        0x4343
session, sequence    those of the command
opcode               the command's opcode with bit 7 set
word count, address  those of the command
==================== ==========================================================

The status byte is decoded by the names of the interface document, section
5.3 (ok, bad address, domain in reset, protected, malformed), and any other
value is named ``unknown``. A read or write of more than one word is split
into bursts of at most 64 consecutive words. The first burst that fails ends
the operation, and the words of earlier bursts stay written. Every time that
the utility waits, whether for a reply, between polls or for the unit, is an
option in seconds. ``--time-scale`` multiplies the times left at their
defaults, because the simulated unit runs about 1,000 times slower than the
device.

1.3 Status and register access
------------------------------

Every command except ``read``, ``write``, ``dump`` and ``receive`` stops
with exit status 7 when its first read of ID does not give 0x434D4455.
``status`` then reads the blocks of section 4.1 in bursts that cover only
listed words, because a hole of a control-domain block gives status 1. The
build type comes from BUILD_ID bit 15. While RESET_STATE bit 2 reads 1, the
DSP words are not read and their items are null. Until the flash port has
left its power-on reset, every flash and boot item is null. ``read``,
``write`` and ``dump`` pass their words through the engine unchanged, with
two exceptions. ``write`` refuses with exit status 2 any write that reaches
REBOOT (0x0310) or sets SOFT_RESET (0x0004) bit 3. A REBOOT whose reply was
lost would be sent again and could reach the reloaded unit as its first
command, which cuts a trial. The transmit reset abandons the replies to
every command while it lasts, so a retransmitted write that set it would end
with exit status 4 although it ran. ``cmdu reset-transmit`` sets bit 3 and
then clears it, and it takes the reply of the clearing write by
retransmission once the reset has ended, which returns the stored reply
(interface document, section 9.2).

1.4 Configuration load and save
-------------------------------

``configure`` reads the whole file and checks every key and range of section 5
before it sends anything. It reads ID, BUILD_ID and RESET_STATE and refuses
with exit status 7 when the DSP domain is in reset. It then reads every word
that the file sets and that can be read back (all but the coefficients),
the network words, sequencer STATUS and INTERVAL0 to INTERVAL3. A word that
already holds the file's value under its field mask is not written again,
because a table write lands in place while streams read it, and a lookup in
the cycle of its write reads an undefined value (interface document, section
9.1). The utility refuses with exit status 7 before any write when one of the
following holds:

* the file's TIMEOUT is not 0 and not above every INTERVALb that shows bit 31
  set, because every radial would then close as invalid,
* ``--keep-coefficients`` is given and the range correction and the membership
  tables of both banks read all zero, which is the state after configuration,
  in which the coefficients are zero too,
* a coefficient, range correction, membership or weight word is to be written,
  sequencer STATUS bits 3:0 show an open radial, and ``--hold`` is not given,
* the ``[upgrade]`` section is not neutral on the shipping build (below),
* the network words move the unit to an address at which another unit
  answers (below).

The words that differ are then written in the following order:

#. With ``--hold``, sequencer CTRL is written 0, so that the radials closed
   during the load are sent as invalid and none is computed from a half-loaded
   configuration. A load that stops on an error leaves CTRL at 0.
#. The converter registers (0x0180 to 0x0185) and the range correction table.
#. For compressors 0 to 7 in turn, the 96 coefficient words of bank 0, then
   those of bank 1, then each compressor's CTRL. The coefficients are written
   in full unless ``--keep-coefficients`` is given.
#. The decision shifts, the membership tables of bank 0 and then bank 1, the
   weights of both banks, the elevation masks, FZ_THRESHOLD, TX_SPIN_THR and
   FZ_BANK.
#. SKEW, TIMEOUT and sequencer CTRL with the file's enable bit.
#. A read of every word of steps 2 to 5 except the coefficients, written or
   not, compared with the file under each register's field mask. Negative
   values are compared as their two's complement in the field's width.
#. The network words (section 5), unless ``--skip-network`` is given.

A DSP reset during steps 1 to 6 (a PLL A lock loss, or a SOFT_RESET from
another host) gives status 2. It sets sequencer CTRL back to 1 and
FZ_THRESHOLD to 0 while the tables and weights stay loaded. The utility then
reads RESET_STATE every ``--poll`` until bit 2 is clear, within
``--reset-timeout``, writes CTRL 0 again under ``--hold``, reads the words
again and runs the load once more from step 2, without the refusals above.
A second status 2, or a DSP domain still in reset at the end of the wait,
ends the load with exit status 5 and the note that the DSP registers may
hold their reset values.

The coefficient table is write-only and reads as zero (interface document,
section 7.1), so it cannot be read back. Each coefficient write is checked by
its ok status, which the unit gives only after the word has reached the table
(interface document, section 5.4). The utility reports these words as checked
by status. Coefficient words of taps that the file leaves out are written as
zero.

The tables in use are overwritten in place, so a load that changes them is
meant for a unit that is not scanning, after power-up or between scans, or
for one held by ``--hold``. A stream in progress can otherwise mix old and new
entries, and the two compressors of a beam can use different banks for one
dwell (interface document, section 9.1).

The ``[upgrade]`` section holds the words that only the upgrade build has.
The build is taken from BUILD_ID bit 15. On the upgrade build the section is
written and read back. When the file has no ``[upgrade]`` section, the
utility writes its neutral values there, which are weight set 1 equal to set
0, SDRHO weights, SDRHO shift, SDRHO tables and both masks zero, so that the
upgrade build makes the shipped decision. On the shipping build these words
read as zero and ignore writes, so the section is neither written nor read.
When it is neutral (every SDRHO weight 0 and weight set 1 equal to set 0 in
both banks), it is skipped with a note. Otherwise the decision would differ
from the file, and the utility refuses with exit status 7 before any write,
unless ``--skip-upgrade`` is given.

The network words are compared with the unit's, and nothing is written when
they agree. When the file moves the unit to another IP address or command
port, the utility first reads ID at the file's address in a new session. It
refuses with exit status 7 before any write when anything answers there,
because two units would then share one address. The network step writes a
random word to SCRATCH (0x0002) at the old address and then all eight words
(0x0200 to 0x0207) in one burst, because the unit applies them together once
the reply has left (interface document, section 9.1). The reply still comes
from the old address. When the file changes the unit IP address or command
port, the engine then sends to the file's address, and otherwise it keeps the
address that it used. It reads the eight words and SCRATCH back there, and
both must agree with what was written, so that the read-back cannot come from
another unit. After an answered burst the engine keeps its session and sequence.
After a burst that stays unanswered the read-back is still made at the new
address, which shows whether the words were taken, but as the first command
of a new session, because the unit would answer the burst's own sequence
number with the burst's stored reply.

When the file changes the unit MAC address, the host's ARP entry for an
unchanged IP address can point at the old MAC address for about a minute.
The read-back is then sent again, with its retransmissions, until
``--move-timeout`` has passed since the burst. The utility does not touch the
host's ARP cache. When the new address does not answer, the utility ends with
exit status 4, and it says whether the old address still answers a read in a
new session, which would mean that the burst never arrived.

``save`` refuses a DSP domain in reset in the same way, reads the same words
as the read-back of ``configure``, network words included, and writes them in
the format of section 5. On the shipping build it writes no ``[upgrade]``
section. The coefficients cannot be read, so with ``--coefficients FILE`` the
four coefficient arrays of each compressor are taken from FILE, the
configuration file that loaded them, and without it each compressor holds
``coefficients = "write-only"`` in their place. The file is written beside its
target under a temporary name, parsed again with the utility's own reader and
compared with the values read, and only then renamed to its name.

1.5 Upgrade procedure
---------------------

``upgrade`` runs the procedure of the design specification, section 15.2.
It first reads the image file and checks its identity without talking to
the unit. The checks are given in the following table, and the first that
fails refuses the upgrade with exit status 7 and the text of its row.

=========== ===================================================================
Check       Refused when
=========== ===================================================================
size        the image is empty or longer than the working region (4,194,304
            bytes)
header      bytes 0 and 1 are not 0xFF 0x00
part        the header has no comment ``Part: LFE5U-85F-8CABGA554``, the
            device, speed grade and package of the build
signature   the 13 bytes ``Product: CMDU`` do not occur before the preamble
preamble    0xFF 0xFF 0xBD 0xB3 does not end within the first 256 bytes
device      the first command after the preamble, no-op bytes and
            LSC_RESET_CRC (0x3B) aside, is not VERIFY_ID (0xE2) with IDCODE
            0x41113043 (LFE5U-85F)
load        the command walk meets an unknown command, a CRC-16 that does not
            match, frame data before VERIFY_ID, a SPI_MODE (0x79) or JUMP
            (0x7E) command, or the end of the file before ISC_PROGRAM_DONE
            (0x5E)
USERCODE    no ISC_PROGRAM_USERCODE (0xC2) comes before DONE, or its bits
            31:16 are not 0x434D
=========== ===================================================================

The USERCODE found is the image's build identity U, which the running image
reports as BUILD_ID after a good upgrade. Before its first command the utility takes an exclusive
lock for the unit's address and command port, so that a refused second run
sends nothing that the first run's command count would see. The lock is the file
``cmdu-upgrade-ADDRESS-PORT.lock`` in the folder named by ``XDG_RUNTIME_DIR``
or else the system's temporary folder, held with ``fcntl.flock`` until the
run ends. When another run holds it, the upgrade is refused with exit status
7. It then reads BOOT_STATE and FLASH_STATE. While BOOT_STATE is 0 or 5 or FLASH_STATE bit 1 is set, the
unit is starting or about to reload, and the utility reads both again every
``--poll``, no reply included, until BOOT_STATE is neither 0 nor 5 and bit 1
is clear, within ``--reload-timeout`` (the start-up wait). It reads ID,
BUILD_ID, VERSION, RESET_STATE and, while RESET_STATE bit 2 is clear,
FZ_STATUS. It waits until FLASH_STATE bit 0 is clear and runs flash operation
6, checks FLASH_ID and FLASH_PROTECT with the factory rule, and refuses with
exit status 7 and the rule's fault texts when they fail. It reads the golden
image's USERCODE by walking the commands of the golden region (0xC00000) with
flash read operations, stepping over frame data without reading it, and
refuses with exit status 7 when the walk finds no USERCODE or one equal to U.
A fall back to the golden image could not be told from a good upgrade by its
BUILD_ID, so such an image is never written. It then reads the boot record,
and last COMMANDS (0x0214) as the count from which foreign commands are found
(below). What it does next depends on the state it finds
(section 1.6). The full procedure is as follows, numbered as in the
specification:

2. Erase the boot record sector (0x400000).
3. Program ARM and read the record back. Unless it reads ARM followed by
   three blank words, the procedure starts again at step 2.
4. Erase the sectors of the working region that the image covers, sector 0
   first and the others in ascending order.
5. Program every page of the image except the first, in ascending order. The
   last page is programmed with its own length, and the page buffer is
   filled with 0xFF beyond the image.
6. Program the first page. When FLASH_STATE bit 3 or 4 is set afterwards, the
   page was not sent, and the procedure starts again at step 2.
7. Read the CRC-32 of the working region over the image length and compare
   it with ``zlib.crc32`` of the image. On a mismatch, erase sector 0 and
   start again at step 2.
8. Note BOOT_STATE, then write REBOOT once, without a retransmission (below).
9. Wait for the reload, then read BUILD_ID, VERSION, FZ_STATUS bit 8,
   BOOT_STATE, FLASH_ID and FLASH_PROTECT.
10. Write U to BOOT_CONFIRM when BOOT_STATE is 2, BUILD_ID equals U, FZ_STATUS
    bit 8 equals bit 15 of U and the factory check passes. Otherwise write
    nothing and report a fall back with exit status 8. When BUILD_ID equals
    the golden image's USERCODE, the reason says that the golden image runs
    and the working image did not configure.
11. Read BOOT_STATE until it shows 3, within ``--confirm-timeout``.

Steps 2 to 7 run at most ``--attempts`` times, and a further failure ends
the upgrade with exit status 6. Before steps 6 and 8 the utility reads
COMMANDS again. Its rise since the first read must equal the number of
replies that the run has taken since then, because a retransmission answered
with the stored reply is not executed again. A larger rise means that another
host, or a second run that does not share the lock, has had commands executed,
and the upgrade stops with exit status 6 before the image is made bootable or
loaded. A hard control reset clears COMMANDS, and a control soft reset is
itself counted, so either stops the upgrade. Every flash operation is run in
the same way. The utility reads FLASH_STATE until bit 0 is clear, writes PAGE_BUFFER
for a program (one burst of 64 words), writes FLASH_ADDRESS and FLASH_LENGTH
in one burst and then FLASH_COMMAND, and reads FLASH_STATE every ``--poll``
until bit 0 is clear. The time-out of the operation does not count the time
spent retransmitting a poll whose reply was lost. A program or erase with
bit 2 set at its end has been
refused by the flash and ends the upgrade with exit status 6. A status 3 on
one of these writes means that a boot operation began in between. The utility
then waits for bit 0 again and repeats the write, three times at most.

A REBOOT whose reply was lost must not be sent again with the same sequence
number, because the reloaded unit would execute it as the first command after
its hard reset and cut the trial. The reload wait therefore starts a new
session and reads FLASH_STATE and BOOT_STATE every ``--poll``. No reply, and
status 3 from a flash port still in its power-on reset, mean that the reload
is under way. BOOT_STATE is 1, 3 or 4 before REBOOT and changes only at a new
configuration, so a reply with FLASH_STATE bit 1 clear and BOOT_STATE other
than its value before REBOOT shows the reloaded unit. When BOOT_STATE is
unchanged, the boot record is read. START set shows a reload whose trial has
already fallen back, and START blank shows that REBOOT was never executed, so
REBOOT is written again. UPTIME is not used, because it wraps after 49.7 days
and restarts at a PLL A lock loss. The wait then continues until BOOT_STATE is
neither 0 nor 5, FLASH_STATE bits 0 and 1 are clear and, for the FZ_STATUS
read, RESET_STATE bit 2 is clear. A reloaded image whose command path never
answers falls back after its trial, so the wait goes on through the trial and
a second reload, and the golden image that then answers is reported as a fall
back with exit status 8. All of it must end within ``--reload-timeout``, or
the utility ends with exit status 4. A BOOT_CONFIRM of step 10 answered with
status 3 came after the trial had begun its fall back (interface document,
section 9.3), which is reported as a fall back.

Progress goes to the standard error as lines of the form ``upgrade: erase
12/35`` or ``upgrade: program 4096/8807``, at most one a second and one at the
end of each step, and the CRC read back is given as ``upgrade: crc
0x42AE251F``.

1.6 Upgrade state and rerun
---------------------------

The utility keeps no state of its own between runs. A rerun after a power
cut, a lost link or a stopped host reads what the unit shows and completes
the upgrade from there. Three facts decide it, besides BOOT_STATE. R is the
running BUILD_ID. W holds when the working region carries the image, which
means that its CRC-32 over the image length equals the image's. The image is
equal to the running one when R equals U, W holds, BOOT_STATE is 1 or 3, and
the record in the flash agrees with that state (ARM blank for 1, ARM and
CONFIRM set with FAIL blank for 3). The CRC-32 for W is read only when the
decision turns on it, which is when R equals U and either BOOT_STATE is 2 or,
without ``--force``, the state and record are those of an equal image. On a
2.25 MB image it takes 1.7 s. The action taken on each state is given
in the following table.

=================== =========================== ===================================
BOOT_STATE          Condition                   Action
=================== =========================== ===================================
1 none, 3 confirmed image equal to the running  nothing written, outcome
                    one                         ``unchanged``, or the full
                                                procedure with ``--force``
1 none, 3 confirmed otherwise                   full procedure
2 trial             R equals U and W holds      steps 10 and 11 only, outcome
                                                ``confirmed``
2 trial             otherwise                   BOOT_CONFIRM with R, BOOT_STATE
                                                read until 3, full procedure
2 trial             the confirm gets status 3   the fall back has begun, so the
                                                start-up wait is run again and
                                                the row of state 4 is taken
4 failed            any                         the earlier fall back reported,
                                                full procedure
6 write refused     any                         refused with exit status 7
=================== =========================== ===================================

States 0 and 5 and a pending reboot do not reach the table, because the
start-up wait of section 1.5 ends only when the unit has left them.

A trial that is left to run out erases sector 0 and programs FAIL, which
would meet a working region that the host is programming. The utility
therefore ends every trial of an image other than U by confirming it before
step 2. That image answers commands, and step 2 erases its record anyway.
The identity, flash and protection checks of section 1.5 run before the
decision in every case.

What a rerun finds after a power cut at each point of the procedure is given
in the following table, which follows from the start-up rules of the
interface document, section 6.10. A rerun that comes after the trial time
(120 s) has run out finds state 4 in place of state 2.

============================= ================================ ==================
Power cut                     Unit at the rerun                Rerun does
============================= ================================ ==================
during the checks             old image, record as before      the row of that
                                                               state
in step 2                     a cut erase leaves any mix of    the row of that
                              the record's bits: old image     state
                              with the record blank (state 1),
                              as before, or in a trial (state
                              2), or, with START left set and
                              CONFIRM blank, golden image in
                              state 4
after ARM, before sector 0 is old image in a trial (state 2,   confirms it, full
erased                        R is not U)                      procedure
in steps 4 to 6, before the   no preamble in the working       confirms it, full
first page is complete        region, golden image in a trial  procedure
                              (state 2)
after the first page, up to   new image in its trial (state    confirms it,
REBOOT                        2, R equals U, W)                ``confirmed``
in the trial, before CONFIRM  START found set, fall back,      full procedure
is in the flash               golden image in state 4
in a fall back, between the   golden image falls back again,   full procedure
erase and FAIL                state 4
after CONFIRM is in the flash new image, state 3               ``unchanged``
============================= ================================ ==================

Different images with equal BUILD_IDs, as releases 1.2 and 1.3 have, are told
apart by W, so such an image is written and never confirmed by its identity
alone.

1.7 Receive reassembly
----------------------

``receive`` takes frames from a UDP socket or from a pcap file. It keeps a
datagram only when it comes from the unit's IP address (``--unit``) to the
data port and carries magic 0x434D, version 1 and type 1 or 2. A moment
payload must hold 1,312 bytes with gate count 128 and a first gate that is a
multiple of 128 below 1,024. A flag payload must hold 1,056 bytes with gate
count 512 and first gate 0 or 512. Other datagrams are counted as ignored or
malformed.

The packet sequence number is expected to rise by one from packet to packet.
The numbers of the last 4,096 packets taken are kept, and so are the numbers
counted lost among them, each with the sweeps in which its loss was counted.
A packet whose number is among those taken and whose type, sweep, radial,
beam and first gate repeat that packet's is a duplicate, counted and
dropped, as every second frame of a capture from a mirror port is. With d
the difference of the number from the expected one modulo 2^32, a d below
2^31 counts d packets lost on the wire, which includes the host's own socket
losses. A larger d marks a packet behind the expected number. One more than
1,024 behind, or a number taken before by another packet, shows that the
sequence has restarted after a transmit reset or a reload, the second within
its first 1,024 numbers. The kept numbers are then cleared, the packet's drop count becomes
the largest (below), and the numbers below it count as lost only when it is
below 1,024. A packet 1 to 1,024 behind is reordered. When its number was
counted lost, it takes that loss back from the total and from each sweep still
open in which it was counted, and otherwise it changes no count. The first
packet, and every later one except a reordered packet, sets the expected
number to its own number plus one.

The drop count of the header is compared with the largest count seen so far,
which the first packet and a restart set. With e the count minus the largest
modulo 2^32, an e from 1 to 2^31 - 1 counts e packets dropped in the unit (interface
document, section 4.2), and the count becomes the largest. Otherwise, when
the largest minus the count modulo 2^32 exceeds 256, a DSP reset has cleared
the counter, and the count becomes the largest without a loss. Any other
count is one of the packets built at the same time and changes nothing.

Packets are gathered by sweep number, beam and radial number. A radial holds
the descriptor of its first packet, the gates of its eight moment packets and
its two flag packets. A packet whose first gate is already held by its radial
is counted as a duplicate and dropped. A packet whose descriptor bytes 13 to 19 differ
from the radial's is counted as inconsistent and kept. A radial is complete
with all ten packets, and invalid when its radial valid flag is clear. Lost
packets are reported and never filled. Their gates hold NaN moments and zero
flag words in the sweep file, and the radial's packet masks show them.

A sweep is open from its first packet. Each beam that has sent a packet of the
sweep closes its part of it when both flag packets of its radial with the
sweep end flag have arrived, or when a moment packet of that beam with
another sweep number arrives. The sweep closes when every beam that has sent
a packet of it has closed, and its file is written at once. A sweep is
complete when every such beam has a radial with the sweep start flag and one
with the sweep end flag, no radial number between its lowest and highest is
missing, and every radial is complete. Invalid radials do not make a sweep
incomplete. The numbers of the last four closed sweeps are remembered with
the time of their close. A later packet of one of them that comes within 100
ms of that close is counted as late and dropped, unless it is a moment packet
with the sweep start flag. Only consecutive sweeps must differ in number, so
every other packet of a sweep number with no open sweep opens one, a later
packet of a closed sweep included. Times are the pcap time stamps or the
socket arrival times.

The socket is read by a process of its own, which holds the datagrams in an
unbounded buffer until a pipe takes them to the reassembly, conversion and
file writes. A reader thread would wait for the interpreter lock while a
sweep file is converted and written, and the socket buffer would overflow.
A pcap file is read by a thread.

The input ends at the end of the pcap file, after ``--count`` accepted data
packets, after ``--duration``, or at Ctrl-C. Every sweep still open is then
closed, marked as closed at the end of input, and written.

2. Installation
===============

The utility needs Python 3.11 or later and no other package. It is installed
from the checkout with ``python3 -m pip install ./host``, which puts the
console script ``cmdu`` on the path and takes setuptools from the package
index to build it. Without installation, it runs from the
checkout as ``PYTHONPATH=host python3 -m cmdu_host``. ``host/pyproject.toml``
names the package ``cmdu-host`` with the console script ``cmdu =
cmdu_host.cli:main``. The host needs a route to the unit's address, and the
firewall must pass UDP from the unit to the bound command port and to the
data port. A host that receives at the full rate needs
``net.core.rmem_max`` of at least 8,388,608, set with ``sysctl -w
net.core.rmem_max=8388608`` and kept in a file under ``/etc/sysctl.d``.

3. Common Options and Exit Codes
================================

3.1 Global options
------------------

A command line is ``cmdu [global options] COMMAND [options] [arguments]``.
Global options come before the command. Numbers are decimal or hexadecimal
with ``0x``, and times are seconds as decimal fractions. The global options
are given in the following table.

========================== ================ ===================================
Option                     Default          Meaning
========================== ================ ===================================
``--unit ADDRESS[:PORT]``  192.0.2.10:7000  unit IP address and command port
``--bind ADDRESS[:PORT]``  0.0.0.0:0        local address and port of the
                                            command socket (0 is any port)
``--timeout SECONDS``      0.25             wait for one reply
``--retries N``            4                retransmissions of a command
``--poll SECONDS``         0.01             interval between two polls
``--time-scale FACTOR``    1                factor on every time that the
                                            command line leaves at its default
``--json``                 off              JSON on the standard output
``--verbose``              off              retransmissions and ignored
                                            datagrams on the standard error
========================== ================ ===================================

3.2 Output
----------

Results go to the standard output, as text or, with ``--json``, as one JSON
object (``receive`` writes JSON Lines, section 4.6). Numbers in JSON are
integers or floats, and register values are integers. Errors and notes go to
the standard error as one line each, beginning with ``cmdu:``. A line that
names a reply status gives its code and name, for example ``status 2 (domain
in reset) for write 0x0180``. A command that stays unanswered is reported as
``no reply from 192.0.2.10:7000 to read 0x0007 after 5 attempts``.

3.3 Exit codes
--------------

The utility exits with status 0 only when the operation has completed and its
result has been read back or checked. The exit codes are given in the
following table.

==== ==========================================================================
Code Meaning
==== ==========================================================================
0    completed and checked
1    internal error, with a Python traceback
2    usage error in an option or argument, a ``write`` that reaches REBOOT or
     sets SOFT_RESET bit 3
3    input or output file error: unreadable, not TOML, unknown or missing key,
     value out of range or not usable as a unit address, not a pcap file,
     output not writable
4    no reply: a command unanswered after all its attempts, or no reloaded
     unit within ``--reload-timeout``
5    unit refused: a reply status other than ok where ok was needed
6    check failed: read-back or CRC mismatch, flash write refused (FLASH_STATE
     bit 2), first page not sent after all attempts, flash operation or
     confirmation not ended in its time, commands of another host during an
     upgrade
7    refused before any write: not a CMDU unit, DSP domain in reset, flash
     identity or protection, image identity or size, golden image with the
     image's USERCODE, another upgrade of the unit running on this host,
     BOOT_STATE 6, upgrade settings for the shipping build, TIMEOUT not above
     a measured pulse interval, ``--keep-coefficients`` on unloaded tables, a
     table write to a scanning unit without ``--hold``, a new unit address
     already in use
8    upgrade not confirmed: another image runs after the reload, or its trial
     falls back
9    ``receive``: no data packet accepted, or a loss found with ``--strict``
130  stopped by Ctrl-C (``receive`` excepted)
==== ==========================================================================

4. Commands
===========

4.1 status
----------

``cmdu status`` prints the unit's state and exits with 0, 4, 5 or 7. The
items are given in the following table under their JSON keys, where ``S`` is
``left`` or ``right``, ``beams`` is a list of four and ``compressors`` a list
of eight (c = 2 x beam + polarization). The text form prints one ``key
value`` line per item in the order of the table, list items as
``beams.2.state``, identities and FLASH_PROTECT in hexadecimal, booleans as
``true`` or ``false``, lists joined by ``;`` and a space or ``none`` when
empty, and ``null`` for an item that could not be read.

=========================================== ================================ ===========
Key                                         Register and bits                Value
=========================================== ================================ ===========
``build_id``                                BUILD_ID 0x0007                  integer
``build``                                   BUILD_ID bit 15                  name
``version``                                 VERSION 0x0001                   text
``uptime_ms``                               UPTIME 0x0012                    integer
``pll_a_locked``, ``pll_b_locked``          STATUS 0x0010 bits 0, 1          boolean
``pll_b_losses``                            PLLB_LOSSES 0x0032               integer
``in_reset``                                RESET_STATE 0x0006 bits 4:0      names
``sides.S.clock_lost``                      STATUS bits 2 (left), 3 (right)  boolean
``sides.S.losses``                          0x0030 (left), 0x0031 (right)    integer
``beams[b].state``                          RESET_STATE, STATUS              name
``beams[b].frames``, ``crc_errors``,        0x0020 + 4b to 0x0023 + 4b       integer
``lock_losses``, ``cut``
``beams[b].acc_faults``                     ACC_FAULTS 0x0034 + b            integer
``beams[b].lane_fault``                     sequencer STATUS 0x0103 bit      boolean
                                            16 + b
``beams[b].radials_valid``,                 RADIALSb 0x0108 + b bits 15:0,   integer
``radials_invalid``                         31:16
``beams[b].discarded``                      DISCARDEDb 0x010C + b            integer
``beams[b].interval``                       INTERVALb 0x0104 + b bits 23:0   cycles
``beams[b].bank``, ``weight_set``           FZ_STATUS 0x01C5 bits b, 4 + b   integer
``sequencer.enabled``                       CTRL 0x0102 bit 0                boolean
``sequencer.timeouts``                      TIMEOUTS 0x0110                  integer
``sequencer.closes_lost``,                  FAULTS 0x0111 bits 7:0, 15:8,    integer
``entries_dropped``, ``sent_invalid``       23:16
``compressors[c].bank``, ``shift``,         STATE 0x0141 + 4c bits 0, 12:8,  integer
``high_water``                              25:16
``compressors[c].saturated``                SAT 0x0142 + 4c                  integer
``decision.upgrade_build``                  FZ_STATUS bit 8                  boolean
``decision.bank_select``                    FZ_BANK 0x01C2                   integer
``decision.words_lost``,                    TX_STATUS 0x01C4 bits 15:0,      integer
``passes_pending``                          19:16 (beam mask)
``ethernet.frames_sent``, ``dropped``,      0x0210 to 0x0218 in this order   integer
``bad_frames``, ``arp_replies``,
``commands``, ``replays``, ``stale``,
``command_dropped``, ``arp_dropped``
``flash.id``, ``flash.protect``             FLASH_ID 0x0305, FLASH_PROTECT   integer
                                            0x0309
``flash.part``                              FLASH_ID                         name
``flash.faults``                            FLASH_ID, FLASH_PROTECT          texts
``flash.busy``, ``flash.reboot_pending``    FLASH_STATE 0x0303 bits 0, 1     boolean
``boot.state``                              BOOT_STATE 0x0312 bits 3:0       integer
``boot.name``                               BOOT_STATE bits 3:0              name
``boot.ticks_left``                         BOOT_STATE bits 31:8             integer
=========================================== ================================ ===========

``build`` is ``shipping`` or ``upgrade``, and ``version`` is major and minor
joined by a point (``1.2``). ``in_reset`` lists ``link_left``,
``link_right``, ``dsp``, ``transmit`` and ``receive`` for RESET_STATE bits 0
to 4 set. A beam's ``state`` is ``in reset`` while its side's RESET_STATE bit
is set, otherwise ``clock lost`` while its side's clock is lost, otherwise
``locked`` or ``unlocked`` by STATUS bit 4 + b. Beams 0 and 1 are on the
left side and beams 2 and 3 on the right. ``interval`` is null while
INTERVALb bit 31 is clear, and ``weight_set`` is null in the shipping build.
``flash.part`` is the part name of the factory table or null, and
``flash.faults`` lists the fault texts of the factory check, empty when it
passes. ``boot.name`` is one of ``reading``, ``none``, ``trial``,
``confirmed``, ``failed``, ``falling back`` and ``write refused``. A build bit
that disagrees with BUILD_ID bit 15 is reported as a note. ``status`` does not
judge the health it shows, so a lost lock or a fault count leaves the exit
status at 0.

4.2 read, write, dump and reset-transmit
----------------------------------------

``cmdu read ADDRESS`` reads one word with opcode 1 and prints ``0x0007
0x434D010A`` (JSON ``{"address": 7, "value": 1129120010}``).

``cmdu write ADDRESS VALUE [VALUE ...]`` writes one word with opcode 2, or up
to 64 consecutive words with opcode 3, and checks the ok status. With
``--verify`` it then reads the words back and compares all 32 bits, so it
suits only registers that read back what was written. It prints nothing on
success (JSON ``{"address": ..., "words": [...], "verified": false}``). A
write that reaches REBOOT (0x0310), or that sets bit 3 of SOFT_RESET (0x0004),
is refused with exit status 2 before anything is sent (section 1.3).

``cmdu dump ADDRESS COUNT`` reads COUNT words (1 to 65,536, ending at 0xFFFF at
most) in bursts of up to 64 and prints one ``0xAAAA 0xVVVVVVVV`` line per word
(JSON ``{"address": ..., "words": [...]}``). When a burst fails, the words of
the earlier bursts are printed before the error.

``cmdu reset-transmit`` reads SOFT_RESET, writes it with bit 3 set and then
with bit 3 clear, keeping the other bits, and takes the clearing write's
reply by retransmission after the reset. The setting write is sent once,
because while bit 3 is set no replay can leave, and a missing reply to it
only gives a note. SOFT_RESET is read again at the end, and bit 3 still set
gives exit status 6. It prints nothing on success (JSON
``{"soft_reset": ...}`` with the value read first).

These commands exit with 0, 2, 4, 5 or, for ``write --verify`` and ``reset-transmit``, 6.

4.3 configure
-------------

``cmdu configure FILE`` loads the file into the unit as section 1.4 gives. Its
options are given in the following table.

============================= ======== ==========================================
Option                        Default  Meaning
============================= ======== ==========================================
``--hold``                    off      sequencer CTRL 0 during the load
``--skip-network``            off      no network words written or compared
``--skip-upgrade``            off      a non-neutral ``[upgrade]`` section is
                                       skipped on the shipping build, with a
                                       note, instead of refused
``--keep-coefficients``       off      coefficients not written, which a file
                                       holding ``coefficients = "write-only"``
                                       needs
``--reset-timeout SECONDS``   1        wait for the DSP domain to leave a reset
                                       met during the load
``--move-timeout SECONDS``    60       read-back at the new address after a
                                       change of the unit MAC address
============================= ======== ==========================================

A time-out left at its default is multiplied by ``--time-scale``.

A file with ``coefficients = "write-only"`` is refused with exit status 3
without ``--keep-coefficients``. The text output has the lines ``written``,
``compared``, ``status_only``, ``skipped`` (``none`` when no section was
skipped) and ``unit``, each followed by its value as in the JSON object.
Each mismatch is printed as ``cmdu: 0x2005 wrote 0x0000FDF6 read 0x00000000``
on the standard error, twenty at most and then their count. The JSON object has the
keys ``written``, ``compared``, ``status_only``, ``skipped`` (list of
``network``, ``upgrade``, ``coefficients``), ``mismatches`` (list of objects
with ``address``, ``wrote`` and ``read``) and ``unit`` (the address used at
the end). The text lines and the JSON object are printed when the load stops on an
error too, with the counts reached. ``configure`` exits with 0, 3, 4, 5, 6 or 7.

4.4 save
--------

``cmdu save FILE`` writes the unit's configuration to FILE as section 1.4
gives, replacing an existing file, and exits with 0, 3, 4, 5 or 7. With
``--coefficients SOURCE`` the coefficient arrays are copied from the
configuration file SOURCE, which is read and checked as ``configure`` reads a
file, and a SOURCE that holds ``coefficients = "write-only"`` is refused with
exit status 3. The first lines of the file are comments with the unit's
BUILD_ID and VERSION. The text output is the lines ``file`` and ``words`` (the
words read), and the JSON object gives ``file`` and ``words``.

4.5 upgrade
-----------

``cmdu upgrade IMAGE`` loads the bitstream IMAGE as sections 1.5 and 1.6
give. Its options are given in the following table. A time-out left at its
default is multiplied by ``--time-scale``.

============================= ========= ==========================================
Option                        Default   Meaning
============================= ========= ==========================================
``--force``                   off       rewrite an image equal to the running one
``--dry-run``                 off       checks and decision only, nothing written
``--attempts N``              2         runs of steps 2 to 7
``--erase-timeout SECONDS``   3         one sector erase, read or
                                        identification, or a boot operation
``--program-timeout SECONDS`` 0.1       one page program
``--crc-timeout SECONDS``     10        one CRC read-back
``--reload-timeout SECONDS``  200       from REBOOT to the reloaded unit, a
                                        trial and its fall back included
``--confirm-timeout SECONDS`` 10        from BOOT_CONFIRM to state 3
============================= ========= ==========================================

The result is one line ``upgrade: OUTCOME, BUILD_ID 0x434D810A, boot state 3
(confirmed)`` with the outcomes of the following table. The JSON object has
the keys ``outcome``, ``image_build_id``, ``build_id``, ``build``,
``version``, ``boot_state``, ``boot_name``, ``ticks_left``, ``crc``,
``attempts`` and ``reason`` (the refusal or fall back text, or null).

=============== ===========================================================
Outcome         Meaning and exit status
=============== ===========================================================
``installed``   full procedure run and confirmed (0)
``confirmed``   the image was already in its trial and is now confirmed (0)
``unchanged``   the image equals the running one, nothing written (0)
``would-write`` ``--dry-run``, the full procedure or a confirm would run (0)
``refused``     a check of section 1.5 or BOOT_STATE 6 (7)
``fallback``    another image runs after the reload or the trial falls back,
                reported with its BUILD_ID and BOOT_STATE (8)
``failed``      any other error, with its own exit status (3 to 6)
=============== ===========================================================

4.6 receive
-----------

``cmdu receive --out DIRECTORY`` writes one file per sweep (section 6) into
DIRECTORY, which it creates. Its options are given in the following table.

============================ ============== ==================================
Option                       Default        Meaning
============================ ============== ==================================
``--out DIRECTORY``          required       folder of the sweep files
``--listen ADDRESS[:PORT]``  0.0.0.0:7001   socket and data port
``--pcap FILE``              none           read FILE instead of a socket
``--count N``                none           stop after N accepted data packets
``--duration SECONDS``       none           stop after this time
``--strict``                 off            exit status 9 on any loss
============================ ============== ==================================

The socket asks for a receive buffer of 8 MB. When the size read back is
smaller, a note gives it, because stock Linux grants twice
``net.core.rmem_max`` (212,992 bytes by default), which holds about 46 ms of
four beams at the highest rate (section 2). A pcap file is searched for
datagrams to the port of ``--listen``, and ``--duration`` counts from its
first frame's time stamp. The pcap file is the classic format (magic
0xA1B2C3D4 or 0xA1B23C4D in either byte order) with link type 1 (Ethernet).
Each frame starts at the destination MAC address, and a trailing FCS is
allowed, because the payload is found from the IPv4 and UDP lengths. A frame
with one 802.1Q tag (EtherType 0x8100) is read as the frame inside the tag. A
pcapng file is refused with exit status 3. Only IPv4 frames without options
or fragments are read.

A line is printed as each sweep is written, for example ``sweep 3 (number
17): 1440 radials, 2 incomplete, 12 invalid, 0 missing, 0 lost on the wire, 0
dropped in the unit, complete, out/sweep-0003-00017.bin``. The totals follow
at the end on one line that begins with ``receive:``. With ``--json`` each sweep gives one JSON line with the header
fields of section 6 under the keys ``index``, ``sweep``, ``radials``,
``complete``, ``end_of_input``, ``by_later_sweep``, ``wire_lost``,
``unit_dropped``, ``incomplete``, ``invalid``, ``missing`` and ``file``. The
last line is ``{"summary": {...}}`` with the counts ``packets``, ``moment``,
``flag``, ``ignored``, ``malformed``, ``wire_lost``, ``unit_dropped``,
``sequence_restarts``, ``drop_count_restarts``, ``reordered``,
``duplicates``, ``late``, ``inconsistent`` and ``sweeps``.

``receive`` exits with 0 when the input has ended and every sweep file is
written, Ctrl-C included. It exits with 9 when it accepted no data packet,
with or without ``--strict``, with a note that names the unit address and
data port that it waited for, because a wrong ``--unit`` or data port would
otherwise pass silently. With ``--strict`` it also exits with 9 when a packet
was lost on the wire, dropped in the unit or late, or a written sweep is
incomplete. It exits with 2 or 3 on bad options or files.

5. Configuration File
=====================

The configuration file is TOML, read with ``tomllib`` and written by the
utility's own writer. It holds everything that a host loads after power-up.
``cfg/unit.toml`` is the shipped configuration, written by ``python3 -m
model.unit_config`` from the model's shipped values (specification, section
18). It holds the scene generator's default matched filter, shift and
converter registers, the range correction, the decision set of
``cfg/shipped.json`` in both banks of every table, the model's skew allowance
and time-out, and the unit's default addresses. Its ``[upgrade]`` section is
neutral. ``python3 -m model.unit_config --decision upgrade`` writes
``cfg/upgrade.toml`` in the same way with the upgrade decision set of
``cfg/upgrade.json`` (specification, section 18.3) in both banks, its
threshold and its elevation mask included, for a unit that runs the field
upgrade. The comment line after each file's banner names its generator.

Every key of the following table is required, except that the ``[upgrade]``
section may be left out as a whole. An unknown key, a missing key or a value
outside its range is a file error. In the keys, B is a beam (0 to 3), P is
``h`` or ``v`` (compressor c = 2 B, or 2 B + 1 for ``v``), K is a bank (0 or
1), and F is one of ``tdbz``, ``spin``, ``sdzdr``, ``sdphi`` and ``cpa``
(features f = 0 to 4). Times are in ``dsp_clk`` cycles, as in the registers.

======================================== ======================================= ===================
Key                                      Register                                Range
======================================== ======================================= ===================
``format``                               none                                    1
``network.unit_mac``                     UNIT_MAC_HI, UNIT_MAC_LO 0x0200, 0x0201 unicast MAC address
``network.unit_ip``                      UNIT_IP 0x0202                          unicast IPv4 address
``network.command_port``                 CMD_PORT 0x0203                         1 to 65,535
``network.host_mac``                     HOST_MAC_HI, HOST_MAC_LO 0x0204, 0x0205 MAC address
``network.host_ip``                      HOST_IP 0x0206                          IPv4 address
``network.data_port``                    DATA_PORT 0x0207                        1 to 65,535
``sequencer.enable``                     CTRL 0x0102 bit 0                       boolean
``sequencer.skew``                       SKEW 0x0100                             6,000 to 16,777,215
``sequencer.timeout``                    TIMEOUT 0x0101                          0, or 25,601 to
                                                                                 16,777,215
``converter.noise_h``, ``noise_v``,      0x0180 to 0x0182                        0 to 4,294,967,295
``sig_thr``
``converter.cal_dbz``, ``cal_zdr``       0x0183, 0x0184 (0.01 dB)                -32,768 to 32,767
``converter.phi_offset``                 0x0185 (binary angle)                   0 to 65,535
``converter.range_correction``           0x2000 + g (0.01 dB)                    1,024 values,
                                                                                 -32,768 to 32,767
``compressor.beamB.P.bank``              CTRL 0x0140 + 4c bit 0                  0 or 1
``compressor.beamB.P.shift``             CTRL 0x0140 + 4c bits 12:8              0 to 31
``compressor.beamB.P.bankK_real``,       0x1000 + 0x100 c + 0x80 K + 2 k, and    1 to 48 values,
``bankK_imag``                           1 more for the imaginary part           -131,072 to 131,071
``compressor.beamB.P.coefficients``      none                                    ``"write-only"``
``decision.spin_threshold``              TX_SPIN_THR 0x01C0                      0 to 255
``decision.threshold``                   FZ_THRESHOLD 0x01C1                     0 to 255
``decision.bank``                        FZ_BANK 0x01C2                          0 or 1
``decision.shift.F``                     FZ_SHIFT 0x01C8 + f                     0 to 31
``decision.bankK.membership.F``          0x3000 + 0x800 K + 0x100 f + i          256 values, 0 to 255
``decision.bankK.weight.F``              FZ_WEIGHT 0x01D0 + 0x10 K + f           0 to 255
``upgrade.sdrho_shift``                  FZ_SHIFT 0x01CD                         0 to 31
``upgrade.bankK.elevation_mask``         FZ_ELEV_MASK 0x01C3 (K = 0), 0x01C6     0 to 0xFFFFFFFF
                                         (K = 1)
``upgrade.bankK.sdrho_membership``       0x3000 + 0x800 K + 0x500 + i            256 values, 0 to 255
``upgrade.bankK.sdrho_weight``           FZ_WEIGHT 0x01D5 + 0x10 K               0 to 255
``upgrade.bankK.weight_set1.F``,         FZ_WEIGHT 0x01D8 + 0x10 K + f, f = 5    0 to 255
``upgrade.bankK.weight_set1.sdrho``      for ``sdrho``
======================================== ======================================= ===================

A MAC address is a string of six two-digit hexadecimal octets joined by
colons, and an IPv4 address a dotted string. The unit keeps its address until
its next hard control reset and takes only frames sent to it alone, so a unit
address that no host can send to is a file error. A unicast MAC address has
bit 0 of its first octet (the group bit) clear and is not all zero, and a
unicast IPv4 address lies outside 0.0.0.0/8, 127.0.0.0/8, 224.0.0.0/4
(multicast) and 240.0.0.0/4 (reserved and broadcast). SKEW must cover the 50
us (6,000 cycles) by which the links may differ. A TIMEOUT from 1 to 25,600
is refused, because it would close every radial as invalid before the
shortest pulse interval (213.3 us) has passed. The coefficient arrays hold
taps from k = 0, the real and imaginary arrays of a bank have the same
length, and ``coefficients`` stands in place of all four arrays of a
compressor in a saved file. The weights under ``decision`` are those of
weight set 0.

The writer puts the sections in the order of the table, writes arrays sixteen
values to a line and the elevation masks in hexadecimal, and begins the file
with comment lines. ``model/unit_config.py`` uses the same writer, so a file
saved with ``--coefficients cfg/unit.toml`` from an upgrade-build unit loaded
with ``cfg/unit.toml`` differs from it only in its comments. The SDRHO texture weight of the
upgrade build is ``upgrade.bankK.sdrho_weight`` for weight set 0 and
``upgrade.bankK.weight_set1.sdrho`` for set 1.

6. Sweep File
=============

A sweep file is named ``sweep-IIII-SSSSS.bin``, with I the running index of
the sweep in this run, from 1, and S its sweep number, both decimal with leading
zeros. It holds a 64-byte header and one record of 22,560 bytes per radial
received, ordered by beam and then by radial number. Every field is
little-endian. The header is given in the following table.

====== ====== ================================================================
Offset Bytes  Field
====== ====== ================================================================
0      8      ASCII ``CMDUSWP1``
8      2      format version 1
10     2      sweep number
12     4      radial records
16     2      gates per radial, 1,024
18     2      flags: bit 0 complete, bit 1 closed at the end of input, bit 2
              closed by a packet of another sweep on some beam
20     4      sweep index I
24     4      packets lost on the wire while the sweep was open
28     4      packets dropped in the unit while the sweep was open
32     4      incomplete radials
36     4      invalid radials
40     8      time of the first packet, ns since 1970 (pcap time stamp or
              socket arrival)
48     8      time of the last packet
56     4      missing radial numbers (section 1.7)
60     4      zero
====== ====== ================================================================

A loss counts in every sweep that was open when it was found, the sweep of
the packet that showed it included. Each radial
record holds a 32-byte header and six arrays of 1,024 gates, dBZ, ZDR,
PhiDP, rhoHV and CPA as float32 and the flag words as uint16, at the offsets
of the following table.

====== ====== ================================================================
Offset Bytes  Field
====== ====== ================================================================
0      1      beam
1      1      header flags byte 13: bit 0 radial valid, bit 1 sweep start,
              bit 2 sweep end
2      1      dwell length N
3      1      elevation index
4      2      radial number
6      2      azimuth, binary angle
8      2      elevation, binary angle
10     1      moment packets received, bit i for first gate 128 i
11     1      flag packets received, bit 0 gates 0 to 511, bit 1 gates 512
              to 1,023
12     1      window valid mask of the flag packets, 0 when none arrived
13     1      status: bit 0 complete, bit 1 invalid
14     2      zero
16     4      azimuth in degrees, float32
20     4      elevation in degrees, float32
24     8      zero
32     4,096  dBZ
4,128  4,096  ZDR
8,224  4,096  PhiDP
12,320 4,096  rhoHV
16,416 4,096  CPA
20,512 2,048  flag words
====== ====== ================================================================

The values are converted from the packet words as given in the following
table, in double precision and then rounded to float32. Gates of a lost
packet hold NaN in the five moment arrays and zero flag words.

======== ===================== ==============================================
Array    Packet word           Value
======== ===================== ==============================================
dBZ      signed 16 bits        word / 100 (dBZ), NaN for -32,768 (no signal)
ZDR      signed 16 bits        word / 100 (dB), NaN for -32,768
PhiDP    unsigned 16 bits      word x 360 / 65,536 (degrees)
rhoHV    unsigned 16 bits      word / 32,768
CPA      unsigned 16 bits      word / 32,768
flag     unsigned 16 bits      the flag word of specification section 7
azimuth  unsigned 16 bits      word x 360 / 65,536 (degrees)
======== ===================== ==============================================

The elevation is converted as the azimuth.

7. Examples
===========

A unit at its default address is loaded with the shipped configuration, its
decision threshold is raised, and the result is saved:

.. code-block:: console

   $ cmdu status
   $ cmdu configure --hold cfg/unit.toml
   $ cmdu write 0x01C1 110
   $ cmdu save --coefficients cfg/unit.toml site.toml

After its network section is edited, the saved file moves the unit to a new
address, which later commands name. Every other word of the file equals the
unit's and is not written again:

.. code-block:: console

   $ cmdu configure --keep-coefficients site.toml
   $ cmdu --json --unit 10.4.0.20:7000 status

A field upgrade, and the same command run again after a power cut in its
trial:

.. code-block:: console

   $ cmdu upgrade build/upgrade/cmdu_top.bit
   upgrade: installed, BUILD_ID 0x434D810A, boot state 3 (confirmed)
   $ cmdu upgrade build/upgrade/cmdu_top.bit
   cmdu: boot state 4 (failed): the last trial fell back
   upgrade: installed, BUILD_ID 0x434D810A, boot state 3 (confirmed)

Against the simulated unit the default times are stretched, and the poll
interval is set on its own:

.. code-block:: console

   $ cmdu --time-scale 1000 --poll 0.05 upgrade build/upgrade/cmdu_top.bit

The sweeps of a capture are written, and a loss fails the command:

.. code-block:: console

   $ cmdu receive --pcap run.pcap --out sweeps --strict
