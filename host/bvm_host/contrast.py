"""Contrast table loading."""

import time
from typing import List, Optional, Sequence

from .device import Device

CONTROL = 0x008
COMMIT = 0x00C
CONTRAST_ADDR = 0x100
CONTRAST_DATA = 0x104

TABLE_SIZE = 1024
STEPS = 4
ALL_SCALES = 7
SCALES = 5
NUMERATOR = 594176


def default_table(step: int) -> List[int]:
    """C[k][v] = floor(k * 594176 / (v + 256)) for one step k."""
    check_step(step)
    return [step * NUMERATOR // (v + 256) for v in range(TABLE_SIZE)]


def default_tables() -> List[List[int]]:
    return [default_table(step) for step in range(1, STEPS + 1)]


def check_step(step: int) -> None:
    if not 1 <= step <= STEPS:
        raise ValueError(f"step {step} outside 1..{STEPS}")


def check_scale(scale: int, every: bool = True) -> None:
    if not (0 <= scale < SCALES or (every and scale == ALL_SCALES)):
        allowed = f"0..{SCALES - 1}" + (f" or {ALL_SCALES} for every scale" if every else "")
        raise ValueError(f"scale {scale} outside {allowed}")


def address(scale: int, step: int = 1, entry: int = 0) -> int:
    """CONTRAST_ADDR of one entry: [9:0] entry, [11:10] step - 1, [14:12] scale."""
    return scale << 12 | (step - 1) << 10 | entry


def parse_table_text(text: str, name: str = "table") -> List[int]:
    """Decimal entries separated by white space, '#' to the end of a line is a comment."""
    values = []
    for number, line in enumerate(text.splitlines(), 1):
        for token in line.split("#", 1)[0].split():
            if not token.isdigit() or not token.isascii():
                raise ValueError(f"{name}:{number}: not a decimal entry: {token!r}")
            values.append(int(token, 10))
    return values


def read_table_file(path: str, steps: int) -> List[List[int]]:
    """Read a four-step file (4,096 entries) or a one-step file (1,024 entries)."""
    with open(path) as handle:
        values = parse_table_text(handle.read(), path)
    if len(values) != steps * TABLE_SIZE:
        kind = "four-step" if steps == STEPS else "one-step"
        raise ValueError(f"{path}: {len(values)} entries, a {kind} file has {steps * TABLE_SIZE}")
    tables = [values[k * TABLE_SIZE:(k + 1) * TABLE_SIZE] for k in range(steps)]
    for table in tables:
        check_table(table)
    return tables


def format_tables(tables: Sequence[Sequence[int]], first_step: int = 1, columns: int = 8) -> str:
    """Write tables in the file format, one comment line ahead of each step."""
    lines = []
    for offset, table in enumerate(tables):
        lines.append(f"# step {first_step + offset}, entries 0 to {len(table) - 1}")
        for base in range(0, len(table), columns):
            lines.append(" ".join(str(c) for c in table[base:base + columns]))
    return "\n".join(lines) + "\n"


def check_table(table: Sequence[int]) -> None:
    if len(table) != TABLE_SIZE:
        raise ValueError(f"contrast table has {len(table)} entries, needs {TABLE_SIZE}")
    for index, value in enumerate(table):
        if not 0 <= value <= 0xFFFF:
            raise ValueError(f"entry {index} is {value}, outside 0..65535")


def order_violation(tables: Sequence[Sequence[int]], first_step: int = 1) -> Optional[str]:
    """The first entry where a larger step weighs less than the step below it, or None."""
    for offset in range(1, len(tables)):
        lower, upper = tables[offset - 1], tables[offset]
        for v in range(TABLE_SIZE):
            if upper[v] < lower[v]:
                k = first_step + offset - 1
                return f"C[{k + 1}][{v}] = {upper[v]} is below C[{k}][{v}] = {lower[v]}"
    return None


def check_order(tables: Sequence[Sequence[int]], first_step: int = 1) -> None:
    violation = order_violation(tables, first_step)
    if violation:
        raise ValueError(f"{violation}, and a larger step must never weigh less")


def wait_commit_done(device: Device, timeout: float = 1.0, poll: float = 0.001) -> None:
    """Wait until COMMIT reads 0, which needs a frame to pass the barrier."""
    deadline = time.monotonic() + timeout
    while device.read(COMMIT) & 1:
        if time.monotonic() > deadline:
            raise TimeoutError("COMMIT still pending; is a frame passing through the block?")
        time.sleep(poll)


def load_tables(device: Device, tables: Sequence[Sequence[int]], scale: int = ALL_SCALES, step: int = 1,
                commit: bool = True, any_order: bool = False, wait_before: float = 1.0) -> None:
    """Write the shadow tables of steps step.. of one scale (or every scale with 7), then arm the commit.

    The block increments CONTRAST_ADDR through the four steps, so the tables go out
    with one address write. Shadow writes are refused while a commit is pending, so
    the load first waits for COMMIT to read 0.
    """
    check_scale(scale)
    check_step(step)
    if not tables or step + len(tables) - 1 > STEPS:
        raise ValueError(f"{len(tables)} table(s) from step {step} do not fit steps 1..{STEPS}")
    for table in tables:
        check_table(table)
    if not any_order:
        check_order(tables, step)

    wait_commit_done(device, timeout=wait_before)
    device.write(CONTRAST_ADDR, address(scale, step))
    for table in tables:
        for value in table:
            device.write(CONTRAST_DATA, value)
    if commit:
        device.write(COMMIT, 1)


def read_tables(device: Device, scale: int, step: int = 1, count: int = STEPS) -> List[List[int]]:
    """Read back count shadow tables of one scale from step on."""
    check_scale(scale, every=False)
    check_step(step)
    if count < 1 or step + count - 1 > STEPS:
        raise ValueError(f"{count} table(s) from step {step} do not fit steps 1..{STEPS}")
    device.write(CONTRAST_ADDR, address(scale, step))
    values = [v & 0xFFFF for v in device.read_repeat(CONTRAST_DATA, count * TABLE_SIZE)]
    return [values[k * TABLE_SIZE:(k + 1) * TABLE_SIZE] for k in range(count)]
