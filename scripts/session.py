"""OpenROAD session helpers"""

import os
import re
import sys

from openroad import Design, Tech

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def log(message):
    print(f"[fcs] {message}", flush=True)


def fail(message):
    print(f"[fcs] ERROR: {message}", flush=True)
    sys.exit(1)


class Session:
    def __init__(self, settings=None):
        self.tech = Tech()
        self.design = Design(self.tech)
        self.tcl(f"source {ROOT}/flow/libs.tcl")
        self.tcl(f"source {settings or ROOT + '/flow/settings.tcl'}")

    def tcl(self, command):
        return self.design.evalTclString(command)

    def run(self, command):
        """Evaluate a Tcl command and stop the stage on its error."""
        self.tcl(f"set fcs_status [catch {{{command}}} fcs_result]")
        if self.tcl("set fcs_status") != "0":
            fail(f"{command.split()[0]}: {self.tcl('set fcs_result')}")
        return self.tcl("set fcs_result")

    def setting(self, name):
        return self.tcl(f"set {name}")

    def number(self, name):
        return float(self.setting(name))

    def words(self, name):
        return self.tcl(f"join ${name} \" \"").split()

    def read_lefs(self):
        self.tech.readLef(self.setting("tech_lef"))
        for lef in self.words("cell_lefs") + self.words("macro_lefs"):
            self.tech.readLef(lef)

    def read_libs(self, corner="SS"):
        for lib in self.tcl(f"join [corner_libs {corner}] \" \"").split() + self.words("macro_libs"):
            self.tech.readLiberty(lib)

    def read_db(self, path):
        log(f"reading {path}")
        self.design.readDb(path)

    def write_db(self, path):
        log(f"writing {path}")
        self.design.writeDb(path)

    @property
    def db(self):
        return self.tech.getDB()

    @property
    def block(self):
        return self.design.getBlock()

    def dbu(self, microns):
        return int(round(microns * self.block.getDbUnitsPerMicron()))

    def microns(self, dbu):
        return dbu / self.block.getDbUnitsPerMicron()


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def is_supply(mterm):
    return mterm.getSigType() in ("POWER", "GROUND")


def signal_pins(master):
    return [mterm for mterm in master.getMTerms() if not is_supply(mterm)]


def padding_rule(patterns, min_pins):
    """Whether a master gets placement padding: named, or five pins or more"""
    compiled = [re.compile(pattern.replace("*", ".*")) for pattern in patterns]

    def padded(master):
        if master.isBlock():
            return False
        return any(p.match(master.getName()) for p in compiled) or len(signal_pins(master)) >= min_pins

    return padded
