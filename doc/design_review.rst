.. ==========================================================================
.. design_review.rst   Review findings and the checks that cover them
.. ==========================================================================

===================================
Clutter Mitigation Decision Unit: Design Review
===================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. A second set of cases came from a later
reading of the plan, and one more from the model check of the command
protocol. The field upgrade was reviewed in the same way after release 1.0,
and its findings carry the labels U-1 to U-6. The boot path was reviewed
again for release 1.2, after the golden image and the jump table had moved
under the flash's own block protection, and those findings carry the labels
B-1 to B-5. For release 1.3 every ``dsp_clk`` connection between units was
given a register at each end, which changed the link FIFO read, the
sequencer's read-out handshake and the configuration read, and that change
was reviewed in the same way (labels BR-1 to BR-3). The read-out hold of the
scan sequencer (specification section 8.4), which spaces two read-outs of a
beam that follow each other closely, was reviewed in the same way from the
specification and interface documents (labels RH-1 to RH-6). The turn rule
of the end passes, which lets one beam run its passes at a time (specification
section 6.4), and the output buffer's worst case with the end passes and the
reply frames (section 9.3) were reviewed in the same way, with an event model
of the scheduler and the buffer and the scheduler's RTL in simulation (labels
EP-1 to EP-7). The transmit order that puts data frames ahead of replies
(specification section 9.4) was reviewed in the same way, with an event
model of the buffer and the line and the top-level testbench on the RTL
before and after the change (labels TX-1 to TX-6). Each finding is listed in the
following table with its failing case, severity, fix and the test or run
that covers it. Where part of a cover is missing, the row says so.

The structural crossing check and the unit boundary check (specification,
sections 14.7 and 14.8) were reviewed in the same way, with small designs
on which an unsafe crossing or boundary passed and with one-line edits of
the whole design. Those findings carry
the labels C-1 to C-16. A finding is high when an unsafe design passes. The
same review found that the crossing case of one link side no longer built
after the link ports changed, so the planted crossing faults could not run.
The case now builds, and the faults are caught again.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - Label
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - Beam 0's last header of a 16-pulse dwell reaches the sequencer a few
       cycles before beams 1 to 3, and a close-on-first-close rule makes
       three healthy beams invalid.
     - high
     - Each beam closes on its own last pulse. A lagging beam is closed
       invalid only after the 100 us skew allowance (specification
       section 8).
     - Sequencer unit test (skews of 0, 20, 50 and 150 us); top-level case
       ``skew`` (70 us, all beams valid, one beam shifted beyond the
       allowance).
   * - DR-2
     - Direct reads need 48 cycles an output, and the 512-sample input buffer
       overflows within the first frame.
     - high
     - Two adjacent outputs per pass over the taps, with 8 multipliers and
       50 cycles a pair (section 3.2). The backlog peaks at 285 samples.
     - Front unit test (25-cycle pacing, high-water mark 277 samples at
       line rate); full-length top-level rate runs.
   * - DR-3
     - A radial closed without its last pulse sends no records, and a stale
       window slot passes as valid.
     - high
     - Every close sends exactly one stream of 1,024 records a beam, generated
       with the valid bit clear when the radial is invalid (sections 4.2, 8).
     - Sequencer unit test (lost last pulse, lost middle pulse, dwell change);
       top-level case ``dropped_link``.
   * - DR-4
     - A lock loss at word 1,201 makes the DSP side take the next frame as the
       rest of the old pulse, and a sample equal to SYNC fakes a frame.
     - high
     - Tagged 36-bit FIFO words with a closing status word. The DSP side parses
       only from SOF and completes an abandoned pulse with zeros (sections 2.4,
       12).
     - Link unit test (SYNC and IDLE samples, drop and relock, FIFO full);
       front unit test (abandoned frames); top-level cases ``truncated`` and
       ``bad_crc``.
   * - DR-5
     - The golden image at address 0 with a boot address gives neither a
       lasting upgrade nor a fallback.
     - high
     - ECP5 dual-boot layout built with ecpmulti, with protected golden and
       jump-table regions refused by the flash port.
     - ``make flash`` (ecpmulti jump table); flash-port unit test and
       top-level case ``flash`` (protected region refused, CRC read-back).
       The device's own configuration sequence is not simulated.
   * - DR-6
     - A DSP soft reset empties the packet buffer mid-frame, and a control
       soft reset loses its own reply so the retry resets again.
     - medium
     - A writer reset discards only uncommitted items and the reader drains the
       rest. A self-resetting command replies first, and the protocol state
       survives the control soft reset (section 10).
     - Top-level cases ``reset_link``, ``reset_dsp``, ``reset_ctl``,
       ``reset_eth_tx`` and ``reset_eth_rx`` (one reply to a self-resetting
       command, access soon after release); ``first_link`` and
       ``first_eth_rx`` (access in the first cycle after release), and the
       unit testbenches for the other domains (specification section 14.3).
   * - DR-7
     - The window engine's 48 EBRs leave 4 of row 70 free, so the upgrade does
       not fit the shipping floorplan.
     - medium
     - The window engine takes EBR row 46 alone, with 8 of its 52 sites free
       for the upgrade's extra block, and the texture and fuzzy regions keep a
       tenth of every resource free (specification section 17.2).
     - Region report of every place and route run (``make pnr``, ``make
       seeds``), which fails below a tenth free in the window or
       converter-fuzzy region. The upgraded image itself is not yet placed,
       so its own report is missing.
   * - DR-8
     - One data pair drops and the health monitor resets the whole side,
       dropping the other beam.
     - medium
     - Each beam aligns, frames and relocks alone. A side is reset only when
       its forwarded clock is lost.
     - Link unit test (one pair dropped, other beam checked frame by frame);
       top-level cases ``dropped_link`` and ``reset_link``.
   * - R2-1
     - The last pulse's sums leave before its CRC verdict, so 700 gates go out
       valid from a pulse that later fails.
     - high
     - The last pulse is written back, and the read-out starts after the
       verdict at the compressor's gate rate (section 4.2).
     - Accumulator unit test (read-out never ahead of the write); top-level
       case ``dropped_link``.
   * - R2-2
     - Four generated streams of 9 us each put 50 KB into the 32 KB output
       buffer and drop valid flag packets.
     - high
     - Generated streams are paced at one gate every 25 cycles like valid
       ones, so the buffer bound of section 9.2 holds.
     - Accumulator unit test (generated streams at 25 cycles a gate).
       Top-level cases links_stop (all four links stop for 12 ms in mid-radial,
       closed by the predicted close), links_timeout (the same stop closed by
       the timeout) and three_stop (three stop, one runs on): every packet of
       the radials received whole arrives and matches, and the output buffer
       peaks at 120 of its 124 blocks in links_stop and 110 in the others
       (release run, runs/release-1.0.md).
   * - R2-3
     - Every live beam misses its last pulse, so no close rule fires and the
       radial stays open.
     - high
     - Predicted close from the measured pulse interval plus the skew
       allowance, and a header of another radial closes the old one first
       (section 8).
     - Sequencer unit test.
   * - R2-4
     - An asynchronous soft-reset assertion near a clock edge corrupts the Gray
       pointer of a FIFO whose committed contents must survive.
     - medium
     - Soft-reset assertion is synchronized into each domain, and committed
       pointers are outside the soft reset. A lost clock resets both ends and
       the contents are lost.
     - Link unit FIFO tests (writer, reader and both reset in mid-traffic,
       access in the first cycle after each).
   * - R2-5
     - A restarted host reuses sequence number 0, and its new write is answered
       with the old stored reply and not executed.
     - medium
     - A session number chosen at each host start, compared with the sequence
       number (section 10).
     - Ethernet unit test and top-level case ``protocol`` (restart with a
       new session).
   * - MC-1
     - A retransmitted command arrives after the next command has run and is
       executed a second time.
     - medium
     - Within a session only the next sequence number executes, and any other
       number except a repeat is dropped (section 10).
     - Protocol model check (specification section 13); Ethernet unit test
       and top-level case ``protocol`` (stale duplicate dropped).
   * - U-1
     - Bank 0 runs with elevation mask 0x3. The host loads bank 1 for a mask
       of 0xF and writes FZ_BANK, then FZ_ELEV_MASK. A beam whose flag
       stream starts between the two writes is scored with bank 1 and the
       old mask, and FZ_STATUS cannot show it.
     - high
     - One elevation mask per bank (0x01C3, 0x01C6), taken with the bank at
       the stream's first word. FZ_STATUS bits 7:4 show each beam's weight
       set (specification section 7, interface section 6.7).
     - Window unit test (the failing sequence, 4,511 failures on the old
       rule); model tests; top-level case ``up_bank_switch`` (switch to a
       bank with another mask mid-sweep, every packet equal to the model).
   * - U-2
     - An upgrade programs, passes its read-back CRC and configures, but its
       command path does not work on the board. No REBOOT or erase reaches
       the flash port, and every power cycle loads it again.
     - high
     - Trial boot. After an upgrade the host must confirm the new image
       within the trial time, or the unit erases the working image's first
       sector, writes FAIL and pulses PROGRAMN, so the device loads the
       golden image. The trial state lives in a boot record in flash
       (specification section 15.2, interface section 6.9).
     - Flash port unit test (every row of the start-up decision, the fall
       back order, soft resets, refused writes); top-level cases
       ``trial_confirm``, ``trial_timeout``, ``trial_power_cycle`` and
       ``upgrade_load``; the whole sequence with the real upgrade
       bitstream (``upgrade_load_full``, outside CI).
   * - U-3
     - The shipped-configuration run of the upgrade left the elevation mask
       at zero, so weight set 1 was never used and the run would also pass
       on the shipping image.
     - medium
     - Weight set 1 loaded with the shipped weights, the SDRHO weight zero,
       and the mask at 0xFFFFFFFF and 0xA5A5A5A5. Every run reads the build
       bit and each beam's weight set in FZ_STATUS.
     - ``make sim-upgrade-full``: seven full-size scenes and the full-size
       lost sweep end under both masks, and the CI cases under both masks
       (34 at release 1.2), every packet equal to the shipping model
       (runs/upgrade.md, runs/release-1.2.md).
   * - U-4
     - Scene elevations 4s + beam and mask 0xC. Beam 2's link drops in
       radial r, the skew close of r on beam 2 takes beam 0's descriptor,
       so beam 2 is scored with set 0 and its header says elevation 0.
     - medium
     - The sequencer keeps each beam's own last elevation index and angle
       for closes made for that beam, in RTL and model (specification
       section 8).
     - Sequencer unit cases ``own_elevation_*`` and model tests (failing
       before the fix); top-level cases ``up_beam2_lost``,
       ``up_dropped_mask`` and ``up_dropped_full``.
   * - U-5
     - Link data into IDDRX2F and RGMII receive data into IDDRX1F have no
       delay cell, while the budgets quote the data sheet's figures for the
       centred interfaces, which assume one.
     - medium
     - A DELAYG on every link data input (ECLK_CENTERED) and every RGMII
       receive input (SCLK_CENTERED). Interface section 2.4 no longer rests
       on the clock's insertion delay.
     - ``scripts/input_delay_check.py`` on the netlist, the routed design
       and the bitstream of both images (runs/input-delay.md), with a flow
       test that fails on a wrong mode or a missing cell. The tap counts are
       nextpnr's and are not confirmed against the vendor tool, and the
       delay is not simulated (known issue 4).
   * - U-6
     - The fallback to the golden image is documented and never tested.
     - medium
     - A model of the device's image selection (specification section
       15.5), run on the flash images of both builds and on host sequences
       cut by power loss.
     - ``make image-select`` and its flow tests (working image loads; erased,
       partly erased, partly programmed or corrupted working image falls back;
       golden image and jump table unchanged by every host sequence; a bad
       jump target fails). The device's dual-boot section was not found in
       any stored source, so four steps of the model are marked assumed.
   * - B-1
     - An upgrade that does not configure makes the device fall back before
       START is written. The golden image finds ARM set and runs the trial,
       and a host that repeats BOOT_CONFIRM after a lost reply, or confirms
       without reading the build, confirms the golden image. The record then
       reads confirmed while the working region is unusable.
     - high
     - A fall back writes FAIL before PROGRAMN. BOOT_CONFIRM accepts only the
       running image's BUILD_ID (0x0007), and any other value gets status 4
       (specification section 15.2, interface section 6.10).
     - Top-level cases ``golden_trial`` (the golden image on trial refuses
       the upgrade's BUILD_ID and the retired key, the trial ends in the fall
       back, the same datagram after the reload gets status 4) and
       ``golden_confirm`` (its own BUILD_ID confirms, the datagram after the
       reload changes nothing); ``trial_confirm`` refuses the other build.
       The golden image and the upgrade are the same RTL in the testbench,
       so the upgrade's value is refused by the shipping build only.
   * - B-2
     - The host programs the whole working region, reads back its CRC and
       only then programs ARM. A power loss in that window leaves a complete
       new image with a blank record, which loads at every power-up without
       a trial.
     - high
     - ARM is programmed right after the record erase, sector 0 is erased
       first and the first page, which holds the preamble, is programmed
       last. The flash port sends a first-page program only while the record
       read just before is armed with START, CONFIRM and FAIL blank.
     - Image-selection flow tests; top-level cases ``power_cut_upload`` (power
       cycle after the last page and before REBOOT, host silent, ends on the
       golden image) and ``first_page`` (first page refused with a blank
       record and with START set, FLASH_STATE bit 3).
   * - B-3
     - An upload whose PLL A never locks holds the ``ctl_clk`` domains in
       reset, so the trial timer never counts. An upload of another
       product's bitstream passes its read-back CRC and carries no trial
       logic. Either is loaded at every power cycle.
     - high
     - The flash port and the trial boot run on ``clk25`` under a power-on
       reset only (specification section 14). The flash port sends a
       first-page program only when its bytes hold the product signature
       ``Product: CMDU``, otherwise FLASH_STATE bit 4 is set.
     - Top-level cases ``pll_hold_trial`` (PLL A held unlocked after the
       reload, no command answered, the trial times out and ends on the
       golden image), ``trial_confirm`` (PLL A lock lost in the trial) and
       ``unsigned_upload`` (first page refused, no preamble in the working
       region, the running image stays); flash port unit test. An image that
       breaks the boot logic itself is not covered and needs JTAG.
   * - B-4
     - With quad-enable set, the usual QSPI parts treat WP# as IO2 and accept
       status register writes from either image, which can clear the
       block-protect bits. A port that reads in quad while it drives WP# low
       also fights the flash on that pin.
     - medium
     - Quad-enable stays clear, configuration and the port read in single-bit
       SPI, and WP# is driven low and HOLD# high in user mode.
     - Flash models of the unit and top-level testbenches (status writes
       refused with SRP set, WP# low and QE clear, accepted with QE set);
       the top-level model fails any command clocked without WP# low and
       HOLD# high, and any status write or unknown command from the unit;
       the bitstream and flash image check refuses an SPI_MODE command in its
       flow tests; top-level case ``flash_quad_enabled`` (flash started with
       QE set, refused by the host check before any write).
   * - B-5
     - The factory writes the block-protect value of one vendor's part into a
       second source. On one family it protects the whole array, so every
       upgrade fails, and on another it covers a quarter of the golden range.
     - medium
     - The part (W25Q128JV, IM or JM option, JEDEC ID 0xEF7018) and its
       encoding are an assumed board figure. The
       flash port reads the JEDEC ID and SR1 to SR3 after its power-on reset
       and on operation 6 into FLASH_ID and FLASH_PROTECT, and the host
       checks them with ``scripts/flash_protect.py`` before an upgrade.
     - Top-level cases ``flash_protect`` (factory values read and accepted by
       the testbench's host and by the script, the model's protection rules)
       and ``flash_unprotected`` (flash model started with SR1 0x00, refused
       by both before any write); the script's flow tests. The top-level
       flash model and the image-selection model each hold the part's
       protection table, and the two tables are not compared with each other.
   * - BR-1
     - The flag-map latency of the specification took the last flag word
       from the compressor's gate 1,023, 57.6 us after the frame end. The
       read-out of radial k+2 starts at the last pulse's verdict and reads
       one gate every 25 cycles, so the last word cannot leave before
       213.3 us, and the full-size runs measured 225.3 us inside a sweep
       and 729.6 us at a sweep end, above the stated 111 us and 633 us.
     - medium
     - Specification section 16.1 counts from the read-out (262 us inside a
       sweep, 831 us at a sweep end, both inside 1 ms) and section 16.2
       carries the new figures.
     - The top-level testbench's latency property (1 ms) on every case; the
       full-size runs' measured worst cases are within the new bounds.
   * - BR-2
     - A writer reset mark that rises in the first cycle after a side flush
       is sent by the link reader and reaches the parser while it still
       discards at the end of the flush, so the mark is lost and the reader
       keeps one credit too few until the next flush.
     - low
     - The reader sends nothing in the cycle after a flush, and a mark that
       rises then merges into the flush (specification section 2.4).
     - ``tb_reader_flush`` in the beam front's unit test: flushes of 5 to
       8 and 48 cycles with the mark at every cycle from the flush start to
       four cycles after its end, each followed by a check that every credit
       is back and the parser's buffer is empty. The reader without the fix
       fails 5 of the 99 cases (the mark in the first cycle after each
       flush).
   * - BR-3
     - Section 4.4 stated that a read-out request reaches its lane two cycles
       after the lane becomes idle. The lane's busy flag clears at L+5 after
       its last read at L and the request arrives at L+6, one cycle later.
     - low
     - Wording corrected. The margin is on the safe side.
     - Sequencer and accumulator lockstep runs against the release 1.2
       units (no request reaches a busy lane).
   * - RH-1
     - With a skew allowance of 5.2 ms at 3,000 Hz and N = 16, beam 2 holds
       radial x and the other beams open x+1. The predicted close of x comes
       4,867 us after their open and busies their lanes until 5,080 us, and
       their valid close of x+1 at 5,000 us finds the lanes busy and is sent
       as invalid.
     - medium
     - No limit on SKEW is enforced. Specification section 8.4 and the SKEW
       row of the interface document state that an allowance within about
       1.2 ms of the dwell can hold a valid close back, which is then counted
       in FAULTS bits 23:16. Listed in the README's known issues.
     - None. The cases run at the default allowance.
   * - RH-2
     - The lost last radial k has a shorter dwell than radial k-1, so its
       radial period outlasts the next sweep's first frame and no predicted
       radial comes. The lost sweep end closes k at that frame, and the map
       of radial k-2 leaves up to P + 362 us after k's nominal end (695 us
       at 3,000 Hz), over the unit's 500 us share.
     - medium
     - None in the design, because the unit cannot learn of the loss before
       that frame. Specification section 16.1 states the figure, and the
       README lists it as a known issue. The hold plays no part.
     - None.
   * - RH-3
     - After a long pause the newest predicted radial comes 10 us before the
       next sweep's first frame F, so the lost sweep end's read-outs start at
       F + 502 us and the maps leave at F + 769 and F + 1,317 us, later than
       the 666 and 1,214 us first stated.
     - medium
     - Section 16.1 bounds the start by the newest predicted radial's hold,
       512 us after F at the default allowance, which gives 774 and
       1,295 us. The maps' requirement falls in the next sweep.
     - Top-level cases ``readout_pair_3000`` and ``readout_pair_4687``
       (latency of every flag map, 1 ms).
   * - RH-4
     - Four beams in step take adjacent beats, so the pass pacing does not
       reach one pass every 11 cycles, and the 754 us stated for the passes
       with full input did not follow.
     - medium
     - Section 6.4 bounds the passes by one beat per input word and no
       stream of a beam during its own passes, 65,792 cycles (548 us), which
       the 1,024 us hold covers with the read-out.
     - Top-level cases ``sweep_lost_end`` and ``sweep_end_full`` (flag maps
       of the passes within 1 ms). The 548 us bound itself is not measured.
   * - RH-5
     - A beam's previous request lies within the hold when a burst of five
       closes starts, so the first close is held and the fifth finds the
       queue full and is lost.
     - low
     - Section 8.4 no longer claims that the first close leaves at once. A
       lost close is counted in FAULTS bits 7:0. It needs a burst of five,
       which the unit's own rules give only with lagging beams.
     - Every sequencer unit case reads FAULTS as zero. No case builds a burst
       of five.
   * - RH-6
     - With one beam's read-out 150 us ahead of the others, the line has
       not sent every packet of the first read-out when that beam's second
       starts 512 us later, so the buffer is not empty as section 9.3
       claimed.
     - low
     - Section 9.3 claims the empty buffer for beams in step only. With the
       beams skewed fewer packets are under construction at once.
     - Top-level cases ``readout_pair_3000`` and ``readout_pair_4687`` (beams
       within 10 us, no packet dropped).
   * - EP-1
     - A sweep end whose last radial is closed validly on one beam and by the
       skew rule 100 us later on three beams. The streams of the late beams
       delay the passes by 48 us, so the last map leaves about 808 us after
       the frame end, above the 788 us stated for a sweep end.
     - low
     - Specification section 16.1 has a row for this case, 831 us, and
       section 16.2 gives it. The requirement's second following radial lies
       in the next sweep.
     - Reviewed with the scheduler's RTL in simulation (798.1 us to the last
       pass operation). No top-level case builds it.
   * - EP-2
     - Under the turn rule, beams that end a sweep later can take the turn
       ahead of a waiting beam, so the stated bound of k x 16,448 cycles for
       k beams ending together does not hold. Beam 3's passes ended 557 us
       after its stream, against 342 us stated.
     - low
     - Section 6.4 bounds a beam's passes by its own request, 864 us, inside
       the 1,024 us hold of section 8.4.
     - Reviewed in the scheduler's RTL in simulation (790.1 us in the worst
       pattern tried). The sequencer and top-level cases cover the hold.
   * - EP-3
     - The reply traffic that the buffer can take was stated per flag packet,
       not per read-out. Six waiting ARP replies and a command reply
       (842 byte times), or a command reply every 120 us and four ARP replies
       (1,012 byte times), between 26.7 and 186.7 us of a dwell end of the
       four beams in step exceed the three blocks of margin.
     - medium
     - Superseded by TX-1. Replies no longer go ahead of data, so the reply
       traffic in that window holds back at most one reply frame.
     - As TX-1.
   * - EP-4
     - Section 16.2 gave the output buffer's worst case as 121 blocks, while
       section 9.3 gives 124 with the replies, and the 467 us sum named its
       16.4 us term after the replies alone.
     - low
     - Section 16.2 gives both figures, and section 9.3 names every term of
       the sum.
     - None needed.
   * - EP-5
     - The packetizer's restart section stated that the unit's stream words
       are at least 25 cycles apart per beam, but the flag words of a beam's
       end passes now come every 8 cycles.
     - low
     - Section 9.5 states both spacings. The flag queue is served first and
       holds at most one word.
     - Every top-level case with a sweep end (no abandoned packet).
   * - EP-6
     - The measured 729.6 us at a sweep end in section 16.1 was made before
       the turn rule.
     - low
     - Section 16.1 gives the release 1.9 figure, 729.6 us, from the
       full-size runs with the turn rule.
     - ``make sim-top-full``.
   * - EP-7
     - The lost sweep end's stream and passes end about 1.9 ms before the next
       sweep's first stream, less than the dwell that section 6.4 stated.
     - low
     - Section 6.4 states 1.9 ms. The rule that matters, no stream of a beam
       before its own passes end, still holds.
     - None needed.
   * - TX-1
     - A stop-and-wait host sends 64-word reads back to back from 28 to
       190 us after the last frame of a dwell end of the four beams in step
       at 3,000 Hz. With replies chosen ahead of data at every frame start,
       one reply follows each data frame, about eight block returns are held
       back, and the last moment packet of beam 3 (gate 896) finds too few
       blocks and is dropped.
     - high
     - The transmitter chooses flag, moment, ARP reply and command reply, in
       that order (specification section 9.4), so a reply delays data by at
       most the frame it has started, and at most 123 of the 124 blocks are
       in use at any reply rate (section 9.3).
     - Top-level cases ``busy_host_3000``, ``end_pass_3000_busy``,
       ``end_pass_4687_busy``, ``readout_pair_3000_busy``,
       ``readout_pair_4687_busy``, ``readout_pair_4386_busy`` and
       ``up_busy_host`` (reads back to back through the traffic and six ARP
       requests at every radial end, ``--no-loss``). All seven dropped one
       to four packets with the earlier order and pass with the new one.
   * - TX-2
     - With data first, the host's 400 us reply limit of the top-level
       testbench is shorter than the reply wait at a dwell end, and three
       read-out pair cases and ``bank_first_word`` fail with a command that
       has no reply within 400 us.
     - high
     - The testbench's reply limit is 600 us (specification section 19.5),
       above the 0.54 ms of section 9.4, and a later reply still fails.
     - Every top-level case. The longest reply of the busy-host cases was
       522 us.
   * - TX-3
     - ``reset_eth_tx`` gives the write that sets the transmit reset 30 us
       for its reply. The reply now waits behind the queued moment packets,
       and the reset acts only after they have left, so the case fails.
     - medium
     - The write gets the host's reply limit. The case now resets the
       transmit side when its reply has left behind the moment packets, not
       while they wait.
     - ``reset_eth_tx``. No case resets the transmit side while data frames
       are queued, which a soft reset can no longer do.
   * - TX-4
     - Interface section 4.6 still gave the old transmit order.
     - medium
     - Rewritten with the new order.
     - None needed.
   * - TX-5
     - The 0.52 ms reply bound was counted from when the reply is ready. A
       64-word burst across the flash handshake takes about 18 us to run, so
       a host retransmitting after 0.53 ms would repeat the command.
     - low
     - Specification section 9.4 and interface sections 5.2 and 9.5 state
       0.54 ms from the command's arrival.
     - The testbench's 600 us limit.
   * - TX-6
     - The dwell end's frames leave within 453.9 us worked exactly, not the
       453 us stated.
     - low
     - Sections 8.4 and 9.3 state 454 us. The 512 us hold still clears it.
     - None needed.
   * - C-1
     - A gray row trusts the register name: a link counter that synchronizes
       its binary ``count`` under the counter row passes, and the row names
       ``count``.
     - high
     - A Gray source is simulated with the registers of its clock and instance
       and must change in at most one bit on any edge. On the shipping netlist
       this found the command FIFO's committed write pointer moving by a
       whole packet at a commit in packet mode. The FIFO now shows the reader
       a pointer that steps one word a cycle (specification section 14.4).
     - Flow test ``test_review_fault_fails[GRAY_FROM_BINARY]``; ``make cdc``
       and ``make upgrade-cdc`` pass on the release 1.3 netlists. The
       simulation is random and does not prove the encoding.
   * - C-2
     - A held row accepts any input from any source that its patterns match: a
       raw request into the clock enable of a held destination passes, and
       ``*`` spans levels of the hierarchy.
     - high
     - A source that a sync, single or gray row synchronizes must not cross
       anywhere else but as an asynchronous reset. Rows count source and
       destination pairs. ``*`` stays within one level and ``**`` spans levels.
       The clock enable of a held destination may still take held data, because
       synthesis moves the address decode of the flash port into 424 enables.
     - Flow test ``test_review_fault_fails[HELD_BYPASS]``; the review's
       transmit bypass edits fail on the raw reply request.
   * - C-3
     - A flip-flop released asynchronously with a constant data input feeds
       logic directly, so its release is not synchronized.
     - high
     - A reset-row flip-flop whose data input differs from its reset value
       drives only data inputs of flip-flops of its clock and edge that the
       same source holds in reset.
     - Flow test ``test_review_fault_fails[RUN_FROM_LOCK]``.
   * - C-4
     - An asynchronous reset made by logic from a pin and two registers of
       another clock passes as a reset row.
     - high
     - An asynchronous reset must come straight from one register or pin,
       through buffers or inverters at most.
     - Flow test ``test_review_fault_fails[RESET_FROM_LOGIC]``.
   * - C-5
     - Divergent and reconvergent synchronizers pass: one first flop drives two
       second flops, one bit passes two synchronizers, two bits of one binary
       register pass synchronizers of separate rows, and two registers that
       change together pass separate synchronizers.
     - high
     - The first flop drives exactly one flip-flop, a source has one
       synchronizer, and the bus rule holds over all rows, with single rows for
       independent bits (lane faults, soft resets). Synchronizer outputs of two
       separate registers that meet in logic are still not found, because the
       handshakes of the design meet that way on purpose.
     - Flow tests ``test_review_fault_fails[SYNC_DIVERGE]``, ``[SYNC_TWICE]``
       and ``[PHASE_BITS]``. Not covered: reconvergence of two registers, a
       known issue.
   * - C-6
     - A PLL output sampled as data by another clock is skipped.
     - high
     - A clock reached as data is an asynchronous source and needs a row.
     - Flow test ``test_review_fault_fails[CLOCK_AS_DATA]``.
   * - C-7
     - A clock multiplexer (DCSC, ECLKBRIDGECS) is followed through CLK0 only,
       so a register on the muxed clock is taken to run on one input clock.
     - high
     - A multiplexer output has no clock name, and the check fails on it.
     - Flow test ``test_review_fault_fails[CLOCK_MUX]``.
   * - C-8
     - The owner of a LUT RAM is misread, so a LUT RAM written in one unit and
       read through logic into another passes the boundary check.
     - high
     - A block RAM or LUT RAM takes its instance from its cell name.
     - Flow test ``test_lut_ram_read_by_another_unit_fails``.
   * - C-9
     - The owner vote counts the port names of sub-instances, so a register of
       a module used in two units is given to the wrong unit and a boundary
       with logic passes.
     - high
     - Only net names declared in a candidate instance itself vote for it.
     - Flow test ``test_register_of_a_module_in_both_units_fails``.
   * - C-10
     - Synthesis merges identical boundary registers of two units, and the
       merged register is reported as logic between the units, a false
       failure. The window engine's and the packetizer's input registers of
       the same converter outputs were merged this way.
     - medium
     - A flip-flop that carries register names declared in several units is
       listed as shared by them, and its paths into those units are not
       counted as logic. Both register processes now carry ``(* keep *)``.
       The shipping netlist still shares 27 input flip-flops between the two
       compressors of each beam front, which the check lists.
     - Flow test ``test_merged_boundary_register_is_shared``; ``make
       boundary`` on the shipping netlist.
   * - C-11
     - Register names depend on which net name synthesis keeps, so a one-line
       edit renames the beam lock register and the list no longer matches it.
     - medium
     - A flip-flop is named by the register that its own instance declares,
       read from the RTL line of each name. The list names ``u_rx.locked`` and
       the reset synchronizers' ``rst_q``.
     - ``make cdc`` on the shipping netlist; flow test
       ``test_review_case_passes``.
   * - C-12
     - A single-port RAM or ROM has port B tied off, and the words written on
       port A are taken to cross to a port B without a clock.
     - medium
     - A block RAM port whose clock and inputs are all tied off is left out.
     - Flow test ``test_review_case_passes`` (single-port table).
   * - C-13
     - An input register in the I/O cell (IFS1P3DX) cannot meet a capture row.
     - medium
     - A flip-flop with an input I/O register attribute takes its pin as a
       capture.
     - Flow test ``test_review_case_passes`` (RGMII data captured in IFS1P3DX).
   * - C-14
     - With ``--part`` a netlist in which nothing was checked passes, such as
       an empty design or a planted fault that does not build.
     - medium
     - The check fails when the netlist holds no clocked element or no crossing
       matches a row.
     - Flow tests ``test_nothing_found_fails`` and
       ``test_unlisted_netlist_fails_in_part_mode``.
   * - C-15
     - A second synchronizer stage on the falling edge passes.
     - low
     - The second flop must run on the clock and edge of the first.
     - Flow test ``test_review_fault_fails[SYNC_NEGEDGE]``.
   * - C-16
     - The report prints a clock as ``(None)``, says a clock is made by logic
       when it is a flip-flop, drops bit indices and names registers after the
       destination's port.
     - low
     - A constant clock is named and fails when the element has live inputs, a
       derived clock names its driving cell, every report line gives its bits,
       and names come from the owning instance.
     - Flow test ``test_review_case_passes`` (bits of the merged top count
       bit).

2. Host Utility
===============

The host utility was reviewed in the same way from its design and user guide
(Host Utility, sections 1 to 7) before any of its code was written. The
reviewers had no part in that design. They sent every command through lost,
delayed, duplicated and reordered replies and lost commands, cut the power at
each step of the upgrade and ran it again, and tried two hosts, wrong images,
configuration files and capture files. The findings carry the labels H-1 to
H-22. A finding is high when the utility reports a checked result that is
wrong or cannot do its normal job, medium when it leaves the unit unreachable,
fallen back or wrongly configured, or loses a sweep, and low when an exit
status, a count or a statement of the document is wrong.

The following cases were worked without a fault:

* the retransmission of every other command, CTL_RESET and BOOT_CONFIRM
  included, which gets the stored reply,
* the upgrade's REBOOT, which is never retransmitted, and its new session,
* the rerun after a power cut at every other step, and BOOT_STATE 0, 4, 5
  and 6 at the start,
* predicted radials and the radial past a lost sweep end, which arrive
  complete with the valid flag clear, and sweeps whose beams overlap by less
  than a dwell.

The design's figures were recomputed and agree, apart from the receive buffer
of H-18. They are 35 sectors and 8,807 pages for the 2,254,577-byte upgrade
image, the 64-byte sweep header and 22,560-byte radial record, 1.25 s for an
unanswered command, and a CRC read-back of a 4 MB image in 3.2 s within its
10 s time-out. Only the file write and the conversion time of H-18 were
measured, in plain Python on one core. Every other case was worked
on paper against the interface document and the specification. The cover column
names the test of tests/host, written afterwards from the user guide
(specification section 19.11), that holds each case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - Label
     - Failing case
     - Severity
     - Fix
     - Cover
   * - H-1
     - A monitor runs ``cmdu status`` once a second, 86,400 runs a day with a
       random session number each. About one run in 65,536 draws the session
       that the unit last executed, and unless its random sequence number is
       that session's last or next, its commands are dropped as stale and a
       healthy unit gives exit 4, about once a day. With the last number (one
       run in 2^32) a ``write`` of the register written before gets the old
       stored reply and is reported done without running.
     - low
     - Every run begins with a read of ID. When that read stays unanswered, the
       run draws another session number and tries once more. ``read``,
       ``write`` and ``dump`` begin in the same way.
     - ``test_engine.py::test_session_collision`` (the unit's last command in the
       run's session, numbered as the run's first, one before it, or
       otherwise).
   * - H-2
     - The sequence number rises by one after each reply, and the design does
       not say that it wraps. An upgrade sends about 44,700 commands, so from a
       random start it passes 65,535 in two runs of three, and an engine that
       packs 65,536 into 16 bits stops there.
     - low
     - The number counts modulo 65,536 (interface section 5.2).
     - ``test_engine.py::test_sequence_wrap`` (first sequence number 65,534).
   * - H-3
     - ``cmdu write 0x0310 0x5245424F`` whose reply is lost sends REBOOT again.
       When the retransmissions (``--timeout`` x (``--retries`` + 1)) outlast
       the reload, the reloaded unit executes it as its first command and cuts
       the trial that a stopped upgrade had armed. A SOFT_RESET write with bit
       3 whose reply is lost gets no reply to its retransmission, because the
       transmit domain is then held in reset, so it ends with exit 4 although
       it ran.
     - low
     - ``write`` refuses REBOOT, which only the upgrade's reload wait sends,
       and a SOFT_RESET value with bit 3 set (exit 2). ``cmdu reset-transmit``
       sets bit 3, clears it and takes the clearing write's stored reply by
       retransmission.
     - ``test_engine.py::test_write_refuses_reboot_and_transmit_reset`` and
       ``test_reset_transmit_with_every_reply_lost``.
   * - H-4
     - A second ``cmdu upgrade``, from another terminal or a script that
       retries after exit 4, starts during the first one's step 5. It finds
       BOOT_STATE 1 and begins at step 2. The first passes its CRC read-back
       before the second's sector erases land and writes REBOOT, and the device
       falls back to the golden image.
     - medium
     - An exclusive lock per unit address on the host (``fcntl.flock``, exit 7
       when held). Before steps 6 and 8 the rise of COMMANDS (0x0214) is
       compared with the number of replies that this run has taken, and a
       difference stops the upgrade with exit 6 before the image is made
       bootable or loaded.
     - ``test_upgrade.py::test_upgrade_second_instance`` (lock held) and
       ``test_upgrade_foreign_commands`` (another session writes between steps
       5 and 6).
   * - H-5
     - The network burst runs and its reply is lost. The retransmissions go to
       the old address, which no longer answers, so the sequence number is not
       advanced and the read-back at the new address carries the burst's own
       number. The unit answers with the burst's stored reply (opcode 0x83),
       which the engine ignores, so a unit that took every word ends with exit
       4 and the note that neither address answers.
     - medium
     - After an unanswered burst, the read-back at the new address is the first
       command of a new session.
     - ``test_configure.py::test_network_reply_lost``.
   * - H-6
     - A file saved from unit A (10.4.0.20) is loaded into a spare unit B at
       the default address. B takes A's MAC and IP address, the read-back can
       reach A, which holds the same eight words, and ``configure`` exits with
       0 while two units share one address.
     - high
     - Before any write the utility reads ID at the file's unit address in a
       new session and refuses with exit 7 when anything answers. A random word
       is written to SCRATCH (0x0002) at the old address, and the read-back at
       the new one must return it.
     - ``test_configure.py::test_network_address_in_use`` (a second fake unit at the
       file's address).
   * - H-7
     - The file's unit IP address may be any dotted address. With
       255.255.255.255, 0.0.0.0, 127.0.0.1 or a multicast address the burst is
       written and the read-back fails (exit 4). The unit takes only unicast
       frames and keeps the address until its next hard control reset, so no
       host can reach it until it is power-cycled.
     - medium
     - The reader refuses a unit IP address that is not unicast, and a unit MAC
       address with the group bit set, with exit 3 before any write.
     - ``test_configure.py::test_configure_file_error`` (each unusable unit address
       refused, nothing written).
   * - H-8
     - A file that changes only the unit MAC address leaves the host's ARP
       entry for the unchanged IP address on the old MAC for up to about a
       minute (Linux reachable time and probes). The read-back gives up after
       1.25 s, so a change that was taken ends with exit 4.
     - low
     - When the unit MAC changes, the read-back is repeated for up to 60 s.
     - ``test_configure.py::test_network_mac_only`` (fake unit deaf to its old MAC for
       4 s, not 45 s).
   * - H-9
     - ``save`` writes ``coefficients = "write-only"``, so its file loads only
       with ``--keep-coefficients``. Loaded after a power cycle, when every
       table is zero, it leaves the coefficients zero and every gate without
       signal, and ``configure`` exits with 0 as checked.
     - high
     - ``save --coefficients FILE`` takes the arrays from the file that loaded
       them. ``--keep-coefficients`` refuses with exit 7 when the range
       correction and membership tables read all zero, the state after
       configuration in which the coefficients are zero too.
     - ``test_configure.py::test_keep_coefficients_after_power_up``.
   * - H-10
     - TIMEOUT 1 to 25,600 and SKEW 0 are inside the file's ranges and read
       back as checked. A TIMEOUT below the shortest pulse interval (213.3 us)
       closes every radial as invalid, and SKEW 0 closes every beam that lags
       the first as invalid (DR-1).
     - medium
     - TIMEOUT is 0 or above both 25,600 and every INTERVALb that the unit has
       measured, and SKEW is at least 6,000, the 50 us by which the links may
       differ. A file outside these ranges gives exit 3. A TIMEOUT not above a
       measured interval gives exit 7 instead, because the file is valid and
       the unit's state refuses it before any write.
     - ``test_configure.py::test_configure_file_error``,
       ``test_configure_limit_neighbours_accepted`` and
       ``test_configure_timeout_against_measured_interval``.
   * - H-11
     - A DSP reset during ``configure --hold`` (PLL A lock loss, or another
       host's SOFT_RESET) ends the load with status 2 and exit 5. The reset has
       set sequencer CTRL back to 1 and FZ_THRESHOLD to 0 while the weights
       stay loaded, so the unit scans and flags every gate with signal, where
       the design says that a failed load leaves CTRL at 0.
     - medium
     - On status 2 the utility waits for RESET_STATE bit 2 to clear (within
       ``configure --reset-timeout``), writes CTRL 0 again under ``--hold`` and
       runs the load once more from step 2. A second status 2 exits with 5 and
       says that the DSP registers may hold their reset values.
     - ``test_configure.py::test_configure_dsp_reset`` (SOFT_RESET bit 2 pulsed during
       the load).
   * - H-12
     - The example of the host utility's section 7 changes only the network
       words with ``configure --keep-coefficients`` and no ``--hold``. Every
       range correction, membership and weight word is written again in place
       while streams read it, and a lookup in the cycle of its write reads an
       undefined value (interface section 9.1), so some dBZ values and flag
       words go wrong although no value changed.
     - low
     - Read-write words are read first and only those that differ are written,
       as the network words are. A table write while sequencer STATUS shows an
       open radial needs ``--hold``.
     - ``test_configure.py::test_configure_same_values``.
   * - H-13
     - Both flash regions hold the shipping image (0x434D010A). An upgrade to
       another shipping release with the same BUILD_ID, or ``--force``, passes
       steps 2 to 7, and after REBOOT the working image does not configure (the
       B-1 case). The golden image loads and runs the trial that ARM starts.
       Step 10 finds state 2, BUILD_ID equal to U and FZ_STATUS bit 8 clear,
       confirms the golden image and reports ``installed``. Every rerun finds R
       equal to U, W and state 3 and reports ``unchanged``.
     - high
     - An image whose USERCODE equals that of the golden image, read from the
       golden region, is refused with exit 7, because a fall back cannot be
       told from it. The golden image's commands are walked with flash reads
       that step over the frame data, so a few pages are read. Each release
       steps its BUILD_ID.
     - ``test_upgrade.py::test_upgrade_same_id_as_golden`` (refused before any write),
       and the bridge case ``upgrade_golden_runs`` (a working image that does not
       configure, the golden image on trial after REBOOT, exit 8 with the fall
       back and boot state 2 named, nothing confirmed).
   * - H-14
     - The device check compares IDCODE only, which the LFE5U-85F has in every
       package and speed grade. A CMDU build for another package carries the
       signature, is written and loaded, and runs a trial with its pins on
       other pads before it falls back.
     - low
     - The header's part line is compared with the device, speed grade and
       package of the build (CABGA554).
     - ``test_upgrade.py::test_image_refused`` (part line of another package).
   * - H-15
     - REBOOT counts as executed when UPTIME reads below its value before the
       write. UPTIME wraps after 49.7 days and restarts at a PLL A lock loss,
       so a lost REBOOT followed by either is taken as a reload. Step 9 finds
       the old image and reports a fall back (exit 8) with the record still
       armed, and the next power cycle runs a trial that no host confirms and
       ends on the golden image.
     - low
     - The reload is judged by BOOT_STATE, which is 1, 3 or 4 before REBOOT
       and changes only at a new configuration, in place of UPTIME. When it is
       unchanged, the boot record tells a reload that has fallen back already
       (START set) from a REBOOT never executed (START blank).
     - ``test_upgrade.py::test_reboot_lost_uptime_wrap``.
   * - H-16
     - A reloaded image whose command path never answers (PLL A unlocked, the
       B-3 case) ends the run with exit 4 after the 60 s reload time-out,
       before its 120 s trial falls back. A confirm that stops another image's
       trial before step 2 and gets status 3 ends the run with exit 8, although
       the unit then reloads into state 4, from which the full procedure would
       run.
     - low
     - The reload wait goes on through the trial and a second reload and
       reports the golden image with exit 8, and the default
       ``--reload-timeout`` is 200 s to hold both. Status 3 on the confirm
       before step 2 waits for the reload and takes the row of state 4.
     - ``test_upgrade.py::test_reload_never_answers`` and
       ``test_confirm_before_step2_late``.
   * - H-17
     - For a power cut in step 2 the rerun table (host utility, section 1.6)
       gives the old image with the record blank or as before. A cut erase can
       leave any mix of the record's bits, so a confirmed record can come back
       with ARM and START set and CONFIRM blank. The next start-up then falls
       back at once and ends on the golden image in state 4. The rerun's row of
       state 4 is right, but the table and the image-selection model, whose cut
       erase clears from the first byte, do not show the case.
     - low
     - The table lists the golden image in state 4 and the old image in a trial
       for that cut. The model's cut erase takes random record bits when asked
       (``scattered``), and its default, which the flow cases pin, is kept.
     - ``test_upgrade.py::test_power_cut_record_erase`` (every record left by a cut
       erase of a confirmed one).
   * - H-18
     - ``receive`` asks for an 8 MB socket buffer, and stock Linux grants twice
       net.core.rmem_max (212,992), which holds 46 ms of the 9.2 MB/s that four
       beams send at 16 pulses and 3,000 Hz. A sweep of 1,440 radials is a 32.5
       MB file, written at once by the thread that reads the socket. Measured
       in plain Python on one core, writing it took 94 ms and converting one
       moment packet 92 us (0.55 s per second of data), so every sweep end
       loses packets of the next sweep at the host.
     - high
     - A reader process holds the datagrams in an unbounded buffer, and the
       utility's own process converts them and writes the files. A reader
       thread was tried first and lost 6,450 of 115,200 packets replayed at
       the line rate, because it waited for the interpreter lock while a
       130 MB sweep file was written. The granted buffer is read back and
       reported when below 8 MB, and the installation sets
       net.core.rmem_max.
     - ``test_receive.py::test_receive_full_rate`` (115,200 packets through a socket
       at 7,500 a second, no loss).
   * - H-19
     - The unit reloads during a ``receive`` (upgrade, fall back, power cycle)
       and sends to the default host address until ``configure`` restores the
       site's, so the first packet seen is numbered, say, 50,000 where
       10,000,000 is expected. Not below 1,024, it is taken as reordered, and
       the expected number holds until the new count passes it (22 minutes at
       7,500 packets/s), while no loss is counted and every packet takes one
       back.
     - medium
     - A packet more than 1,024 behind the expected number is a restart and
       sets the expected number. The numbers below it count as lost only when
       it is below 1,024, and the largest drop count is taken afresh.
     - ``test_receive.py::test_receive_restart_after_reload``.
   * - H-20
     - A pcap from a mirror port holds every frame twice. The flag packet that
       closes a sweep writes its file, and its copy, late for the closed sweep,
       is not found as a duplicate because its radial is no longer held. It
       takes one back from the loss count and can drive an open sweep's count
       to -1 in an unsigned header field. A reordered packet whose loss was
       counted in a sweep already written does the same.
     - low
     - Duplicates and take-backs go by sequence number, with the numbers seen
       and those counted lost kept for the last 4,096 packets. A take-back
       cancels only a number counted lost, in the sweeps that are still open.
     - ``test_receive.py::test_receive_duplicates`` and
       ``test_receive_reordered_across_a_sweep_end``.
   * - H-21
     - Only consecutive sweeps must differ in number, so sweeps A, B, A are
       allowed. When the links are down during the second A's first radial, no
       moment packet with the sweep start flag arrives, every packet of that
       sweep is dropped as late for the first A, no file is written, and
       ``--strict`` still exits with 0.
     - medium
     - A packet of a closed sweep opens a new sweep of that number unless it
       arrives within 100 ms of that sweep's close, and ``--strict`` fails on
       any late packet.
     - ``test_receive.py::test_receive_sweep_number_reused``.
   * - H-22
     - With ``--unit`` left at its default after the unit has moved, or a pcap
       whose frames carry an 802.1Q tag, every datagram is ignored, no sweep is
       written and ``receive`` exits with 0 unless ``--strict`` is given.
     - low
     - ``receive`` exits with 9 when it accepted no data packet, with or
       without ``--strict``, and reads frames with one 802.1Q tag.
     - ``test_receive.py::test_receive_nothing_accepted`` and
       ``test_receive_capture_forms``.