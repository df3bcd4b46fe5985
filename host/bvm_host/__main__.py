"""Command line for the USB link."""

import argparse
import sys
from typing import List, Optional

from . import contrast, trace
from .device import Device, DeviceError, MIN_RESULT_WORDS
from .records import RecordError, split_records
from .transport import FileTransport, Ft600Transport, TransportError


def number(text: str) -> int:
    return int(text, 0)


def open_device(args: argparse.Namespace) -> Device:
    if args.ft600:
        Ft600Transport()
    if not (args.write and args.read):
        raise TransportError("give --write and --read, because the FT600 driver is not available "
                             "on this machine")
    return Device(FileTransport(args.write, args.read), timeout=args.timeout)


def command_read(device: Device, args: argparse.Namespace) -> None:
    print(f"0x{args.address:04x}: 0x{device.read(args.address):08x}")


def command_write(device: Device, args: argparse.Namespace) -> None:
    device.write(args.address, args.value)
    print(f"0x{args.address:04x} <- 0x{args.value:08x}")


def command_repeat(device: Device, args: argparse.Namespace) -> None:
    for value in device.read_repeat(args.address, args.count):
        print(f"0x{value:08x}")


def command_results(device: Device, args: argparse.Namespace) -> None:
    for record in device.results(limit=args.count, max_words=args.max_words, idle_reads=args.idle_reads):
        print(record.describe())
    print(f"{device.sequence.records} records, {len(device.sequence.gaps)} sequence gaps")
    for expected, got in device.sequence.gaps:
        print(f"  gap: expected {expected}, got {got}")


def command_contrast(device: Device, args: argparse.Namespace) -> None:
    table = contrast.read_table_file(args.file) if args.file else contrast.default_table()
    contrast.load_table(device, table, scale=args.scale, commit=not args.no_commit)
    print(f"loaded {len(table)} entries into scale {args.scale}" + ("" if args.no_commit else ", commit armed"))


def command_trace(device: Device, args: argparse.Namespace) -> None:
    for index, sample in enumerate(trace.read_samples(device, args.address, args.samples)):
        print(f"{index:5d} probe 0x{sample.probe:016x} phase 0x{sample.phase:02x} mark {sample.mark:03b}")


def command_decode(args: argparse.Namespace) -> None:
    with open(args.file, "rb") as handle:
        data = handle.read()
    if len(data) % 4:
        raise RecordError(f"{args.file}: size is not a whole number of 32-bit words")
    words = [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]
    records = split_records(words)
    for record in records:
        print(record.describe())
    print(f"{len(records)} records")


def main(argv: Optional[List[str]] = None) -> int:
    parser = argparse.ArgumentParser(prog="python3 -m bvm_host")
    parser.add_argument("--write", help="file or pipe that carries words to the device")
    parser.add_argument("--read", help="file or pipe that carries words from the device")
    parser.add_argument("--ft600", action="store_true", help="use the FT600 driver (not available here)")
    parser.add_argument("--timeout", type=float, default=1.0)
    sub = parser.add_subparsers(dest="command", required=True)

    p = sub.add_parser("read", help="read one register")
    p.add_argument("address", type=number)
    p = sub.add_parser("write", help="write one register")
    p.add_argument("address", type=number)
    p.add_argument("value", type=number)
    p = sub.add_parser("repeat", help="read one register many times")
    p.add_argument("address", type=number)
    p.add_argument("count", type=number)
    p = sub.add_parser("results", help="read and decode result records")
    p.add_argument("--count", type=int)
    p.add_argument("--max-words", type=number, default=0xFFFF)
    p.add_argument("--idle-reads", type=int, default=1)
    p = sub.add_parser("contrast", help="load a contrast table and arm the commit")
    p.add_argument("--scale", type=int, default=contrast.ALL_SCALES)
    p.add_argument("--file", help="1024 entries, one a line (default: the built-in table)")
    p.add_argument("--no-commit", action="store_true")
    p = sub.add_parser("trace", help="read trace samples from a data port")
    p.add_argument("address", type=number)
    p.add_argument("samples", type=number)
    p = sub.add_parser("decode", help="decode a file of 32-bit record words, no device needed")
    p.add_argument("file")

    args = parser.parse_args(argv)
    if getattr(args, "max_words", MIN_RESULT_WORDS) < MIN_RESULT_WORDS:
        parser.error(f"--max-words must be at least {MIN_RESULT_WORDS}")
    try:
        if args.command == "decode":
            command_decode(args)
            return 0
        device = open_device(args)
        handlers = {"read": command_read, "write": command_write, "repeat": command_repeat,
                    "results": command_results, "contrast": command_contrast, "trace": command_trace}
        handlers[args.command](device, args)
    except (DeviceError, TransportError, RecordError, ValueError, TimeoutError, OSError) as error:
        print(f"bvm_host: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
