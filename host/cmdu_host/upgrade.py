# ==========================================================================
# upgrade.py   Field upgrade procedure and rerun decision
# ==========================================================================

import fcntl
import os
import sys
import tempfile
import time
import zlib

from . import image, registers as reg
from .flash import PAGE, RECORD_BASE, SECTOR, FlashBytes, FlashPort, factory_check
from .link import CheckFailed, NoReply, NotConfirmed, Refused, UnitRefused, note

GOLDEN_BASE  = 0xC00000
GOLDEN_LIMIT = 0xFF0000
BLANK        = 0xFFFFFFFF
ARM          = 0x41524D44
ARMED_RECORD = ARM.to_bytes(4, "big") + b"\xff" * 12


class Progress:
    """Step counts on the standard error, at most one line a second."""

    def __init__(self, step, total):
        self.step = step
        self.total = total
        self.shown = time.monotonic()

    def update(self, done):
        now = time.monotonic()
        if done == self.total or now - self.shown >= 1:
            self.shown = now
            print(f"upgrade: {self.step} {done}/{self.total}", file=sys.stderr, flush=True)


def take_lock(unit):
    folder = os.environ.get("XDG_RUNTIME_DIR", "")
    if not os.path.isdir(folder):
        folder = tempfile.gettempdir()
    path = os.path.join(folder, f"cmdu-upgrade-{unit[0]}-{unit[1]}.lock")
    handle = open(path, "a+")
    try:
        fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except BlockingIOError:
        handle.close()
        raise Refused(f"another upgrade of {unit[0]}:{unit[1]} runs on this host ({path})") from None
    return handle


def record_words(record):
    return [int.from_bytes(record[4 * index:4 * index + 4], "big") for index in range(4)]


class Upgrade:
    def __init__(self, engine, data, options):
        self.engine = engine
        self.image = bytes(data)
        self.options = options
        self.poll = options.poll
        self.port = FlashPort(engine, options.poll, {"erase": options.erase_timeout,
                                                     "program": options.program_timeout,
                                                     "crc": options.crc_timeout})
        self.crc = zlib.crc32(self.image)
        self.result = {"outcome": None, "image_build_id": None, "build_id": None, "build": None, "version": None,
                       "boot_state": None, "boot_name": None, "ticks_left": None, "crc": None, "attempts": 0,
                       "reason": None}

    # ----------------------------------------------------------------------
    # Unit state
    # ----------------------------------------------------------------------

    def read_optional(self, address):
        """A read during a start-up: None when unanswered or refused by a
        flash port still in its power-on reset."""
        try:
            return self.engine.read_word(address)
        except NoReply:
            return None
        except UnitRefused as error:
            if error.status == reg.PROTECTED:
                return None
            raise

    def startup_wait(self):
        end = time.monotonic() + self.options.reload_timeout
        while True:
            boot = self.read_optional(reg.BOOT_STATE)
            state = self.read_optional(reg.FLASH_STATE) if boot is not None else None
            if state is not None and boot & 0xF not in (reg.BOOT_READING, reg.BOOT_FALLING) \
                    and not state & reg.FLASH_REBOOT:
                return
            if time.monotonic() > end:
                raise NoReply(f"the unit did not leave its start-up within {self.options.reload_timeout:g} s")
            time.sleep(self.poll)

    def identity_reads(self):
        words = self.engine.read(reg.ID, 8)
        if words[reg.ID] != reg.ID_VALUE:
            raise Refused(f"ID reads 0x{words[reg.ID]:08X}, not a CMDU unit")
        self.build_id = words[reg.BUILD_ID]
        self.fz_status = None
        if not words[reg.RESET_STATE] & reg.RESET_DSP:
            status, data = self.engine.read_burst(reg.FZ_STATUS)
            self.fz_status = data[0] if status == reg.OK else None
        boot = self.engine.read_word(reg.BOOT_STATE)
        self.result.update(build_id=self.build_id, build="upgrade" if self.build_id & reg.BUILD_UPGRADE else "shipping",
                           version=f"{words[reg.VERSION] >> 16}.{words[reg.VERSION] & 0xFFFF}",
                           boot_state=boot & 0xF, boot_name=reg.boot_name(boot & 0xF), ticks_left=boot >> 8)
        return boot & 0xF

    def factory_faults(self):
        flash_id, protect = self.port.identify()
        return factory_check(flash_id, protect)[1]

    def golden_usercode(self):
        region = FlashBytes(self.port, GOLDEN_BASE, GOLDEN_LIMIT)
        position = image.preamble_end(region[:image.HEADER_WINDOW])
        if position is None:
            raise Refused("the golden image has no preamble in its first page")
        walked = image.Walk()
        try:
            image.walk(region, position, walked, check=False, medium="golden region", until_usercode=True)
        except image.WalkError as error:
            raise Refused(f"the golden image gives no USERCODE: {error}") from None
        if walked.usercode is None:
            raise Refused("the golden image gives no USERCODE")
        return walked.usercode

    def survey(self):
        """Start-up wait, identities, factory check and the facts of the
        rerun decision."""
        self.startup_wait()
        state = self.identity_reads()
        faults = self.factory_faults()
        if faults:
            raise Refused("flash check failed: " + "; ".join(faults))
        golden = self.golden_usercode()
        self.golden = golden
        if golden == self.usercode:
            raise Refused(f"the image's USERCODE 0x{golden:08X} is the golden image's, so a fall back could not "
                          f"be told from it")
        self.record = record_words(self.port.read(RECORD_BASE, 16))
        self.working_crc = None
        self.commands = self.engine.read_word(reg.COMMANDS)
        self.replies = self.engine.replies
        return state

    def foreign_check(self, before):
        count = self.engine.read_word(reg.COMMANDS)
        rise = (count - self.commands) & 0xFFFFFFFF
        own = self.engine.replies - self.replies
        if rise >= 1 << 31:
            raise CheckFailed(f"COMMANDS reads {count}, below its {self.commands} at the start, so the unit was "
                              f"reset or power-cycled; the upgrade stops before {before}")
        if rise != own:
            raise CheckFailed(f"COMMANDS rose by {rise} where this run had {own} commands executed, so another "
                              f"host sent commands or the unit restarted; the upgrade stops before {before}")

    # The CRC of the working region takes 1.7 s on a 2.25 MB image, so it is
    # read only when the decision turns on it, and once
    def written(self):
        if self.working_crc is None:
            self.working_crc = self.port.crc(0, len(self.image))
            self.result["crc"] = self.working_crc
        return self.working_crc == self.crc

    def equal_to_running(self, state):
        arm, _, confirm, fail = (word != BLANK for word in self.record)
        agrees = not arm if state == reg.BOOT_NONE else arm and confirm and not fail
        return self.build_id == self.usercode and agrees and self.written()

    # ----------------------------------------------------------------------
    # Procedure
    # ----------------------------------------------------------------------

    def run(self):
        try:
            self.usercode = image.identity(self.image)
        except image.ImageRefused as error:
            raise Refused(str(error)) from None
        self.result["image_build_id"] = self.usercode

        # Locked before the first command, which another run's foreign
        # command check would count
        lock = take_lock(self.engine.unit)
        try:
            if self.engine.start() != reg.ID_VALUE:
                raise Refused("ID does not read 0x434D4455, not a CMDU unit")
            return self.decide()
        finally:
            lock.close()

    def decide(self):
        while True:
            state = self.survey()
            if state == reg.BOOT_REFUSED:
                raise Refused("boot state 6 (write refused): the flash refused a boot write")
            if state == reg.BOOT_FAILED:
                note("boot state 4 (failed): the last trial fell back")
            if not self.options.force and state in (reg.BOOT_NONE, reg.BOOT_CONFIRMED) \
                    and self.equal_to_running(state):
                return self.finish("unchanged")
            if state == reg.BOOT_TRIAL and self.build_id == self.usercode and self.written():
                if self.options.dry_run:
                    return self.finish("would-write")
                self.confirm_trial([])
                return self.finish("confirmed")
            if self.options.dry_run:
                return self.finish("would-write")
            if state == reg.BOOT_TRIAL and not self.end_other_trial():
                continue
            self.full_procedure()
            return self.finish("installed")

    # A trial of another image would run out and erase sector 0 under the
    # new image, so it is confirmed first. Status 3 shows that its fall back
    # has begun, and the survey is made again once the unit has reloaded.
    def end_other_trial(self):
        status = self.engine.write_burst(reg.BOOT_CONFIRM, [self.build_id])
        if status == reg.PROTECTED:
            note("the running trial had begun its fall back, waiting for the reload")
            self.engine.new_session()
            return False
        if status != reg.OK:
            raise UnitRefused(status, "write", reg.BOOT_CONFIRM)
        self.wait_confirmed()
        return True

    def wait_confirmed(self):
        end = time.monotonic() + self.options.confirm_timeout
        while True:
            boot = self.engine.read_word(reg.BOOT_STATE)
            if boot & 0xF == reg.BOOT_CONFIRMED:
                self.result.update(boot_state=3, boot_name=reg.boot_name(3), ticks_left=boot >> 8)
                return
            if time.monotonic() > end:
                raise CheckFailed(f"boot state {boot & 0xF} ({reg.boot_name(boot & 0xF)}) "
                                  f"{self.options.confirm_timeout:g} s after BOOT_CONFIRM")
            time.sleep(self.poll)

    def write_image(self):
        sectors = range(0, len(self.image), SECTOR)
        progress = Progress("erase", len(sectors))
        for index, address in enumerate(sectors, 1):
            self.port.erase(address)
            progress.update(index)
        pages = range(PAGE, len(self.image), PAGE)
        progress = Progress("program", len(pages) + 1)
        for index, address in enumerate(pages, 1):
            self.port.program(address, self.image[address:address + PAGE])
            progress.update(index)
        return progress

    def full_procedure(self):
        for attempt in range(1, self.options.attempts + 1):
            self.result["attempts"] = attempt
            self.port.erase(RECORD_BASE)
            self.port.program(RECORD_BASE, ARM.to_bytes(4, "big"))
            if self.port.read(RECORD_BASE, 16) != ARMED_RECORD:
                note(f"attempt {attempt}: the boot record does not read ARM and three blank words")
                continue
            progress = self.write_image()
            self.foreign_check("the first page is programmed")
            state = self.port.program(0, self.image[:PAGE])
            progress.update(progress.total)
            if state & (reg.FLASH_NOT_ARMED | reg.FLASH_NO_SIGNATURE):
                note(f"attempt {attempt}: the first page was not sent (FLASH_STATE 0x{state:04X})")
                continue
            crc = self.port.crc(0, len(self.image))
            self.result["crc"] = crc
            print(f"upgrade: crc 0x{crc:08X}", file=sys.stderr, flush=True)
            if crc != self.crc:
                note(f"attempt {attempt}: CRC 0x{crc:08X} read back, 0x{self.crc:08X} sent")
                self.port.erase(0)
                continue
            break
        else:
            raise CheckFailed(f"the image was not written after {self.options.attempts} attempts")

        self.foreign_check("REBOOT")
        before = self.engine.read_word(reg.BOOT_STATE) & 0xF
        self.reboot()
        self.reload_wait(before)
        self.after_reload()

    def reboot(self):
        try:
            status = self.engine.write_burst(reg.REBOOT, [reg.REBOOT_KEY], attempts=1)
        except NoReply:
            return
        if status != reg.OK:
            raise UnitRefused(status, "write", reg.REBOOT)

    # A REBOOT is never sent again with its own sequence number, because the
    # reloaded unit would take it as its first command and cut the trial.
    def reload_wait(self, before):
        self.engine.new_session()
        end = time.monotonic() + self.options.reload_timeout
        reloaded = False
        while True:
            if time.monotonic() > end:
                raise NoReply(f"no reloaded unit within {self.options.reload_timeout:g} s")
            time.sleep(self.poll)
            try:
                state = self.engine.read_word(reg.FLASH_STATE)
                boot = self.engine.read_word(reg.BOOT_STATE) & 0xF
                if not reloaded:
                    if state & reg.FLASH_REBOOT:
                        continue
                    reloaded = boot != before or self.record_started()
                    if not reloaded:
                        note("REBOOT was not executed, writing it again")
                        self.reboot()
                        continue
                if boot in (reg.BOOT_READING, reg.BOOT_FALLING) or state & (reg.FLASH_BUSY | reg.FLASH_REBOOT):
                    continue
                if self.engine.read_word(reg.RESET_STATE) & reg.RESET_DSP:
                    continue
                return
            except NoReply:
                continue
            except UnitRefused as error:
                if error.status != reg.PROTECTED:
                    raise

    def record_started(self):
        return record_words(self.port.read(RECORD_BASE, 16))[1] != BLANK

    # The port read FLASH_ID and FLASH_PROTECT at its start-up, which the
    # reload wait has seen end, so they are read without operation 6
    def after_reload(self):
        self.identity_reads()
        words = self.engine.read(reg.FLASH_ID, reg.FLASH_PROTECT - reg.FLASH_ID + 1)
        self.confirm_trial(factory_check(words[0], words[-1])[1])

    # Step 10: only the image just written, running its trial, is confirmed
    def confirm_trial(self, faults):
        boot = self.result["boot_state"]
        upgrade_bit = bool(self.usercode & reg.BUILD_UPGRADE)
        running = bool(self.fz_status & reg.FZ_STATUS_UPGRADE) if self.fz_status is not None else None
        problems = []
        if self.build_id == self.golden:
            problems.append(f"the golden image runs in boot state {boot} ({reg.boot_name(boot)}) with its USERCODE "
                            f"0x{self.golden:08X}, so the working image did not configure")
        if boot != reg.BOOT_TRIAL:
            problems.append(f"boot state {boot} ({reg.boot_name(boot)})")
        if self.build_id != self.usercode:
            problems.append(f"BUILD_ID 0x{self.build_id:08X} runs")
        if running != upgrade_bit:
            problems.append(f"FZ_STATUS bit 8 reads {'unknown' if running is None else int(running)}")
        problems += faults
        if problems:
            raise NotConfirmed("not confirmed: " + ", ".join(problems))
        status = self.engine.write_burst(reg.BOOT_CONFIRM, [self.usercode])
        if status == reg.PROTECTED:
            raise NotConfirmed("BOOT_CONFIRM came after the trial had begun its fall back")
        if status != reg.OK:
            raise UnitRefused(status, "write", reg.BOOT_CONFIRM)
        self.wait_confirmed()

    def finish(self, outcome):
        self.result["outcome"] = outcome
        return self.result
