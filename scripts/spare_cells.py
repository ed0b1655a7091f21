# ============================================================
# spare_cells.py : spare cell names and their unused state
# ============================================================

import re
from collections import defaultdict
from dataclasses import dataclass

NAME = re.compile(r"spare_c(\d{3})_([a-z0-9]+)")
TIE_KIND = "tielo"
TIE_MASTER = re.compile(r"TIE(LO|HI)")
FLOP_MASTER = re.compile(r"(DFF|SDF|ASYNC_DFF)")

UNUSED = "unused"
USED = "used"


@dataclass
class Spare:
    name: str
    master: str
    cluster: str
    kind: str
    state: str
    fault: str = ""

    @property
    def is_flop(self):
        return FLOP_MASTER.match(self.master) is not None


def split_name(name):
    """Cluster and kind of a spare cell's name, or None."""
    match = NAME.fullmatch(name)
    return (f"spare_c{match[1]}", match[2]) if match else None


# ------------------------------------------------------------
# Unused rule
# ------------------------------------------------------------

def classify(cells, pins_of, outside):
    """State of every cell named as a spare. `cells` maps an instance
    to its master and its connected pins ({pin: net}), `pins_of` gives
    a master's signal pins by direction or None, and `outside` holds
    the nets that leave the level through its ports.

    A spare is unused when every input lies on a net driven by tie
    cells alone and no output reaches a load. It is used when an input
    is off the ties and an output reaches a load. A tie cell is used
    once anything but a spare reads its net. Every other mix is a
    fault, and a faulty spare counts as an ordinary cell."""
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        table = pins_of(master)
        for pin, net in pins.items():
            if net is None:
                continue
            direction = table.get(re.sub(r"\[\d+\]$", "", pin)) if table else None
            if direction in ("output", "inout", None):
                drivers[net].append(master if direction == "output" else None)
            if direction in ("input", "inout", None):
                loads[net].append(name)
    for net in outside:
        drivers[net].append(None)
        loads[net].append(None)

    def tied(net):
        return bool(net is not None and drivers[net]
                    and all(master is not None and TIE_MASTER.match(master) for master in drivers[net]))

    spares = []
    for name, (master, pins) in sorted(cells.items()):
        parts = split_name(name)
        if parts is None:
            continue
        cluster, kind = parts
        table = pins_of(master)
        spare = Spare(name, master, cluster, kind, UNUSED)
        spares.append(spare)
        if not table:
            spare.state, spare.fault = "fault", f"{name}: no pin directions for {master}"
            continue
        inputs = sorted(pin for pin, direction in table.items() if direction == "input")
        outputs = sorted(pin for pin, direction in table.items() if direction == "output")

        if kind == TIE_KIND:
            readers = {reader for pin in outputs for reader in loads.get(pins.get(pin), [])}
            if not TIE_MASTER.match(master) or inputs:
                spare.state, spare.fault = "fault", f"{name}: {master} is no tie cell"
            elif any(reader is None or split_name(reader) is None for reader in readers):
                spare.state = USED
            continue

        off_tie = [pin for pin in inputs if not tied(pins.get(pin))]
        driving = [pin for pin in outputs if pins.get(pin) is not None and loads.get(pins[pin])]
        if not inputs:
            spare.state, spare.fault = "fault", f"{name}: {master} has no input to tie"
        elif off_tie and driving:
            spare.state = USED
        elif off_tie:
            net = pins.get(off_tie[0])
            spare.state = "fault"
            spare.fault = (f"{name}: input {off_tie[0]} is " + (f"on net {net}, which no tie cell alone drives"
                                                                 if net else "open")
                           + ", and no output is connected")
        elif driving:
            spare.state = "fault"
            spare.fault = f"{name}: output {driving[0]} drives net {pins[driving[0]]} while every input is tied"
    return spares


def unused_names(spares):
    return {spare.name for spare in spares if spare.state == UNUSED}


def unused_flops(spares):
    return {spare.name for spare in spares if spare.state == UNUSED and spare.is_flop}
