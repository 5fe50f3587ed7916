"""Netlist reading, netlist edits and simulator runs shared by the gate-level checks."""

import os
import re
import shlex
import signal
import subprocess
import time
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.groups()
            pins = dict(CONNECTION.findall(body))
            self.instances[name] = {"master": master, "pins": pins, "span": match.span()}
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = name
                else:
                    self.loads[net].append((name, pin))
        if not self.instances:
            raise ValueError(f"{path}: no cell instances found")

    def count(self, masters):
        return sum(1 for instance in self.instances.values() if instance["master"] in masters)

    def source(self, net):
        """The first cell behind a net that is not a buffer, inverter or delay cell."""
        while net in self.drivers:
            name = self.drivers[net]
            if not REPEATER.match(self.instances[name]["master"]):
                return name
            net = self.instances[name]["pins"]["A"]
        return None

    def next_loads(self, net):
        """Cells that a net reaches through buffers, inverters and delay cells, with their pins."""
        found = []
        pending = [net]
        while pending:
            for name, pin in self.loads.get(pending.pop(), []):
                instance = self.instances[name]
                if REPEATER.match(instance["master"]):
                    pending.append(instance["pins"].get("X", instance["pins"].get("Y")))
                else:
                    found.append((name, pin))
        return found

    def reconnect(self, name, pin, net, path):
        """Writes a copy of the netlist with one pin of one instance moved to another net."""
        start, end = self.instances[name]["span"]
        block = self.text[start:end]
        edited, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({net})", block)
        if count != 1:
            raise ValueError(f"{name} has no single pin {pin}")
        Path(path).write_text(self.text[:start] + edited + self.text[end:])


def simulate(command, files, top, seed, plusargs, folder, timeout, cache=None):
    """Runs one simulation and returns its exit status, its output and its run time. Runs that name one cache
    folder share their compiled design, where the command takes {cache}."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    cache = Path(cache or folder / "cache").resolve()
    words = shlex.split(command.format(files=file_list.resolve(), top=top, seed=seed, cache=cache)) + list(plusargs)
    log = folder / "simulation.log"
    started = time.monotonic()
    try:
        process = subprocess.Popen(words, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, start_new_session=True)
    except OSError as error:
        log.write_text(str(error))
        return 127, str(error), 0.0

    # a run over time is ended with its child processes
    try:
        output, _ = process.communicate(timeout=timeout)
        status = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        status = None
    log.write_text(output)
    return status, output, time.monotonic() - started
