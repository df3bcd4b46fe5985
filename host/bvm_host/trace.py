"""Trace buffer readout."""

from typing import List, NamedTuple

from .device import Device

WORDS_PER_SAMPLE = 3


class TraceSample(NamedTuple):
    probe: int
    phase: int
    mark: int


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
    """Probe word in bits 63:0, dbg_phase in 68:64 and dbg_mark in 71:69 (assumed layout)."""
    return TraceSample(probe=sample & (1 << 64) - 1, phase=sample >> 64 & 0x1F, mark=sample >> 69 & 0x7)


def read_samples(device: Device, data_address: int, samples: int) -> List[TraceSample]:
    words = read_words(device, data_address, samples * WORDS_PER_SAMPLE)
    return [split(s) for s in assemble(words)]
