"""Trace buffer control and readout."""

import time
from typing import List, NamedTuple

from .device import Device

BASE = 0x8100
CONTROL = BASE + 0x00
STATUS = BASE + 0x04
PRETRIGGER = BASE + 0x08
READ_POINTER = BASE + 0x0C
MATCH_LOW = BASE + 0x10
MATCH_HIGH = BASE + 0x14
MASK_LOW = BASE + 0x18
MASK_HIGH = BASE + 0x1C
DATA = BASE + 0x20

CONTROL_ARM = 1 << 0
CONTROL_TRIGGER = 1 << 1
CONTROL_EDGE = 1 << 2

DEPTH = 2048
WORDS_PER_SAMPLE = 3


class TraceSample(NamedTuple):
    probe: int
    phase: int
    mark: int


class TraceStatus(NamedTuple):
    armed: bool
    triggered: bool
    done: bool
    software: bool
    trigger_index: int

    @classmethod
    def decode(cls, value: int) -> "TraceStatus":
        return cls(armed=bool(value & 1), triggered=bool(value & 2), done=bool(value & 4),
                   software=bool(value & 8), trigger_index=value >> 16 & 0x7FF)


class Capture(NamedTuple):
    samples: List[TraceSample]
    trigger_index: int
    software: bool

    @property
    def trigger(self) -> TraceSample:
        return self.samples[self.trigger_index]


def arm(device: Device, value: int, mask: int, pretrigger: int, edge: bool = False,
        trigger: bool = False) -> None:
    """Set the match and arm. trigger=True also makes the first sample the trigger."""
    for name, number in (("value", value), ("mask", mask)):
        if not 0 <= number < 1 << 64:
            raise ValueError(f"match {name} 0x{number:x} does not fit 64 bits")
    if not 0 <= pretrigger < DEPTH:
        raise ValueError(f"pre-trigger count {pretrigger} is outside 0 to {DEPTH - 1}")
    device.write(MATCH_LOW, value & 0xFFFFFFFF)
    device.write(MATCH_HIGH, value >> 32)
    device.write(MASK_LOW, mask & 0xFFFFFFFF)
    device.write(MASK_HIGH, mask >> 32)
    device.write(PRETRIGGER, pretrigger)
    device.write(CONTROL, CONTROL_ARM | (CONTROL_EDGE if edge else 0) | (CONTROL_TRIGGER if trigger else 0))


def software_trigger(device: Device) -> None:
    # Every CONTROL write also sets the edge mode, so write back the current one
    edge = device.read(CONTROL) & CONTROL_EDGE
    device.write(CONTROL, CONTROL_TRIGGER | edge)


def status(device: Device) -> TraceStatus:
    return TraceStatus.decode(device.read(STATUS))


def wait_done(device: Device, timeout: float = 1.0, poll: float = 0.01) -> TraceStatus:
    end = time.monotonic() + timeout
    while True:
        current = status(device)
        if current.done:
            return current
        if time.monotonic() >= end:
            raise TimeoutError(f"trace capture not done within {timeout} s ({current})")
        time.sleep(poll)


def read_words(device: Device, data_address: int, count: int) -> List[int]:
    """Read count 32-bit words from the trace data port with REG_READ_REPEAT."""
    return device.read_repeat(data_address, count)


def assemble(words: List[int], words_per_sample: int = WORDS_PER_SAMPLE) -> List[int]:
    """Join words into samples, low word first."""
    if len(words) % words_per_sample:
        raise ValueError(f"{len(words)} words is not a whole number of samples")
    samples = []
    for start in range(0, len(words), words_per_sample):
        value = 0
        for index, word in enumerate(words[start:start + words_per_sample]):
            value |= word << (32 * index)
        samples.append(value)
    return samples


def split(sample: int) -> TraceSample:
    """dbg_probe in bits 63:0, dbg_phase in 68:64 and dbg_mark in 71:69."""
    return TraceSample(probe=sample & (1 << 64) - 1, phase=sample >> 64 & 0x1F, mark=sample >> 69 & 0x7)


def read_samples(device: Device, data_address: int = DATA, samples: int = DEPTH) -> List[TraceSample]:
    """Read samples from the data port, starting where the read pointer stands."""
    words = read_words(device, data_address, samples * WORDS_PER_SAMPLE)
    return [split(s) for s in assemble(words)]


def read_capture(device: Device) -> Capture:
    """Read a finished capture, oldest sample first."""
    current = status(device)
    if not current.done:
        raise RuntimeError(f"no finished trace capture to read ({current})")
    device.write(READ_POINTER, 0)
    return Capture(read_samples(device), current.trigger_index, current.software)
