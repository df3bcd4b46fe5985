"""Contrast table loading."""

import time
from typing import Iterable, List

from .device import Device

CONTROL = 0x008
COMMIT = 0x00C
CONTRAST_ADDR = 0x100
CONTRAST_DATA = 0x104

TABLE_SIZE = 1024
ALL_SCALES = 7


def default_table() -> List[int]:
    return [min(65535, 2376704 // (v + 256)) for v in range(TABLE_SIZE)]


def read_table_file(path: str) -> List[int]:
    """One entry a line, decimal or 0x hex, with # comments."""
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if text:
                try:
                    values.append(int(text, 0))
                except ValueError:
                    raise ValueError(f"{path}:{number}: not a number: {text!r}") from None
    check_table(values)
    return values


def check_table(table: Iterable[int]) -> None:
    table = list(table)
    if len(table) != TABLE_SIZE:
        raise ValueError(f"contrast table has {len(table)} entries, needs {TABLE_SIZE}")
    for index, value in enumerate(table):
        if not 0 <= value <= 0xFFFF:
            raise ValueError(f"entry {index} is {value}, outside 0..65535")


def wait_commit_done(device: Device, timeout: float = 1.0, poll: float = 0.001) -> None:
    """Wait until COMMIT reads 0, which needs a frame to pass the barrier."""
    deadline = time.monotonic() + timeout
    while device.read(COMMIT) & 1:
        if time.monotonic() > deadline:
            raise TimeoutError("COMMIT still pending; is a frame passing through the block?")
        time.sleep(poll)


def load_table(device: Device, table: List[int], scale: int = ALL_SCALES, commit: bool = True,
               wait_before: float = 1.0) -> None:
    """Write the shadow table of one scale (or all with 7) and arm the commit.

    Shadow writes are refused while a commit is pending, so the load first
    waits for COMMIT to read 0.
    """
    check_table(table)
    if not 0 <= scale <= 7:
        raise ValueError(f"scale {scale} outside 0..7")
    wait_commit_done(device, timeout=wait_before)
    device.write(CONTRAST_ADDR, scale << 12)
    for value in table:
        device.write(CONTRAST_DATA, value)
    if commit:
        device.write(COMMIT, 1)


def read_table(device: Device, scale: int) -> List[int]:
    """Read back the shadow table of one scale."""
    if not 0 <= scale <= 4:
        raise ValueError(f"scale {scale} outside 0..4")
    device.write(CONTRAST_ADDR, scale << 12)
    return [v & 0xFFFF for v in device.read_repeat(CONTRAST_DATA, TABLE_SIZE)]
