# ==========================================================================
# fallback_ignored.py   Planted utility that confirms whatever image runs
# ==========================================================================

import sys

from cmdu_host import cli, registers as reg
from cmdu_host.link import UnitRefused
from cmdu_host.upgrade import Upgrade


# The fault of design review finding H-13: step 10 confirms the running
# BUILD_ID without comparing it with U, so a golden image on trial is
# confirmed and the upgrade reported installed
def confirm_running(self, faults):
    status = self.engine.write_burst(reg.BOOT_CONFIRM, [self.build_id])
    if status != reg.OK:
        raise UnitRefused(status, "write", reg.BOOT_CONFIRM)
    self.wait_confirmed()


Upgrade.confirm_trial = confirm_running
sys.exit(cli.main())
