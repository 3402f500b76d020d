# ==========================================================================
# test_fault_slots.py   Job slots of the planted-fault runner
# ==========================================================================

import os
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import faults  # noqa: E402


def most_at_once(slots, count, jobs=8):
    lock = threading.Lock()
    running = [0, 0]

    def work():
        with lock:
            running[0] += 1
            running[1] = max(running[1], running[0])
        time.sleep(0.2)
        with lock:
            running[0] -= 1

    with ThreadPoolExecutor(jobs) as pool:
        for job in [pool.submit(slots.run, work) for _ in range(count)]:
            job.result()
    return running[1]


def test_checks_share_the_make_slots(tmp_path):
    # Make's pipe holds two free slots, so three checks may run, the
    # script's own slot included, and every slot is given back.
    pipe = tmp_path / "jobserver"
    os.mkfifo(pipe)
    holder = os.open(pipe, os.O_RDWR | os.O_NONBLOCK)
    os.write(holder, b"++")
    slots = faults.JobSlots(f" -j3 --jobserver-auth=fifo:{pipe}")
    assert most_at_once(slots, 7) == 3
    assert os.read(holder, 16) == b"++"
    os.close(holder)


def test_without_make_jobs_cap_the_checks():
    assert most_at_once(faults.JobSlots(""), 6, jobs=4) == 4
