"""Resync over a link whose answers take time."""

import unittest
from typing import List, Tuple

from bvm_host.device import Device
from bvm_host.transport import Transport

from .sim_bridge import SimBridge


class TimedLink(Transport):
    """A link in virtual time. Each answer lands a latency after its command, the first one later."""

    def __init__(self, bridge: SimBridge, latency: float, first_latency: float) -> None:
        self.bridge = bridge
        self.latency = latency
        self.first_latency = first_latency
        self.now = 0.0
        self.queue: List[Tuple[float, int]] = []
        self.writes = 0

    def write_words(self, words: List[int]) -> None:
        delay = self.first_latency if self.writes == 0 else self.latency
        self.writes += 1
        for word in self.bridge(list(words)):
            self.queue.append((self.now + delay, word))
        self.queue.sort(key=lambda item: item[0])

    def read_words(self, count: int, timeout: float) -> List[int]:
        if not any(when <= self.now for when, _ in self.queue):
            if self.queue and self.queue[0][0] <= self.now + timeout:
                self.now = self.queue[0][0]
            else:
                self.now += timeout
                return []
        got = [word for when, word in self.queue if when <= self.now][:count]
        self.queue = self.queue[len(got):]
        return got

    def flush(self) -> None:
        self.queue = [(when, word) for when, word in self.queue if when > self.now]


class LatencyTest(unittest.TestCase):
    # Answer late by a little more than the timeout, then every answer in 0.5 ms
    def check(self, first_latency: float, missed: int) -> None:
        device = Device(TimedLink(SimBridge(), 0.0005, first_latency), timeout=1.0)
        self.assertEqual(device.resync(attempts=10), missed)

    def test_prompt_answer(self):
        self.check(0.0005, 0)

    def test_answer_just_after_timeout(self):
        self.check(1.0004, 1)

    def test_answer_two_ms_late(self):
        self.check(1.002, 1)

    def test_answer_far_too_late(self):
        self.check(5.0, 1)


if __name__ == "__main__":
    unittest.main()
