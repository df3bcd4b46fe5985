"""Transports that carry 16-bit words to and from the bridge."""

import os
import select
import stat
import time
from collections import deque
from typing import Callable, Deque, List, Optional

from .protocol import bytes_to_words, words_to_bytes


class TransportError(Exception):
    """The link failed or timed out."""


class Transport:
    def write_words(self, words: List[int]) -> None:
        raise NotImplementedError

    def read_words(self, count: int, timeout: float) -> List[int]:
        raise NotImplementedError

    def flush(self) -> None:
        """Drop every word waiting in either direction on the host side."""

    def usb_cycles(self) -> Optional[int]:
        """clk_usb cycles that the far end has counted, or None where the transport cannot tell."""
        return None

    def close(self) -> None:
        pass


class FileTransport(Transport):
    """Words over two files or named pipes, little-endian byte order.

    A simulation or a relay program writes the device's words into read_path
    and reads the host's words from write_path.
    """

    def __init__(self, write_path: str, read_path: str) -> None:
        self._write_path = write_path
        self._out = os.open(write_path, os.O_WRONLY | os.O_CREAT | os.O_APPEND, 0o644)
        self._in = os.open(read_path, os.O_RDONLY | os.O_NONBLOCK)
        self._spare = b""

    def write_words(self, words: List[int]) -> None:
        data = words_to_bytes(words)
        while data:
            written = os.write(self._out, data)
            data = data[written:]

    def read_words(self, count: int, timeout: float) -> List[int]:
        """Up to count words, waiting at most timeout for the first one."""
        wanted = 2 * count
        data = self._spare
        deadline = time.monotonic() + timeout
        while len(data) < 2:
            left = deadline - time.monotonic()
            if left <= 0:
                break
            ready, _, _ = select.select([self._in], [], [], min(left, 0.05))
            if not ready:
                continue
            chunk = os.read(self._in, wanted - len(data))
            if not chunk:
                # Nobody has the pipe open for writing yet
                time.sleep(0.001)
                continue
            data += chunk
        whole = len(data) - len(data) % 2
        self._spare = data[whole:]
        return bytes_to_words(data[:whole])

    def flush(self) -> None:
        self._spare = b""
        while select.select([self._in], [], [], 0)[0]:
            if not os.read(self._in, 4096):
                break

        # Take back what the relay has not yet read, which only a pipe allows
        if not stat.S_ISFIFO(os.fstat(self._out).st_mode):
            return
        unread = os.open(self._write_path, os.O_RDONLY | os.O_NONBLOCK)
        try:
            while True:
                try:
                    if not os.read(unread, 4096):
                        break
                except BlockingIOError:
                    break
        finally:
            os.close(unread)

    def close(self) -> None:
        os.close(self._out)
        os.close(self._in)


class MemoryTransport(Transport):
    """Words handed to a function that answers them, for tests and replays."""

    def __init__(self, answer: Callable[[List[int]], List[int]]) -> None:
        self._answer = answer
        self._queue: Deque[int] = deque()

    def write_words(self, words: List[int]) -> None:
        self._queue.extend(self._answer(list(words)))

    def read_words(self, count: int, timeout: float) -> List[int]:
        words = []
        while self._queue and len(words) < count:
            words.append(self._queue.popleft())
        return words

    def flush(self) -> None:
        self._queue.clear()


class Ft600Transport(Transport):
    """The FT600 through its vendor driver, which this machine does not have."""

    def __init__(self, device: Optional[str] = None) -> None:
        raise TransportError("the FT600 driver is not available on this machine; "
                             "use FileTransport with a relay program or a simulation")
