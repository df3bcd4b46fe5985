"""Command line for the USB link."""

import argparse
import sys
from typing import List, Optional

from . import contrast, trace
from .device import Device, DeviceError, MIN_RESULT_WORDS
from .protocol import ProtocolError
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


def print_sequence(device: Device) -> None:
    print(f"{device.sequence.records} records, {len(device.sequence.gaps)} sequence gaps")
    for expected, got in device.sequence.gaps:
        print(f"  gap: expected {expected}, got {got}")


def command_results(device: Device, args: argparse.Namespace) -> None:
    # Print the whole records that came before a cut, then report the cut
    try:
        for record in device.results(limit=args.count, max_words=args.max_words, idle_reads=args.idle_reads):
            print(record.describe())
    except (TransportError, ProtocolError, RecordError) as error:
        for record in getattr(error, "records", []):
            print(record.describe())
        print_sequence(device)
        raise
    print_sequence(device)


def command_contrast(device: Device, args: argparse.Namespace) -> None:
    if args.step is None:
        step = 1
        tables = contrast.read_table_file(args.file, contrast.STEPS) if args.file else contrast.default_tables()
    else:
        step = args.step
        contrast.check_step(step)
        tables = contrast.read_table_file(args.file, 1) if args.file else [contrast.default_table(step)]
    violation = contrast.order_violation(tables, step)
    if violation and not args.any_order:
        raise ValueError(f"{violation}, and a larger step must never weigh less. Give --any-order to load it anyway")
    contrast.load_tables(device, tables, scale=args.scale, step=step, commit=not args.no_commit, any_order=True)
    steps = f"step {step}" if len(tables) == 1 else f"steps {step} to {step + len(tables) - 1}"
    scales = "every scale" if args.scale == contrast.ALL_SCALES else f"scale {args.scale}"
    print(f"loaded {steps} of {scales}" + (", order not checked" if violation else "") +
          ("" if args.no_commit else ", commit armed"))


def command_contrast_read(device: Device, args: argparse.Namespace) -> None:
    step = 1 if args.step is None else args.step
    count = contrast.STEPS if args.step is None else 1
    tables = contrast.read_tables(device, args.scale, step=step, count=count)
    text = f"# shadow contrast tables of scale {args.scale}\n" + contrast.format_tables(tables, step)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
        print(f"wrote {count * contrast.TABLE_SIZE} entries to {args.output}")
    else:
        sys.stdout.write(text)


def command_trace(device: Device, args: argparse.Namespace) -> None:
    for index, sample in enumerate(trace.read_samples(device, args.address, args.samples)):
        print(f"{index:5d} probe 0x{sample.probe:016x} phase 0x{sample.phase:02x} mark {sample.mark:03b}")


def command_resync(device: Device, args: argparse.Namespace) -> None:
    missed = device.resync(attempts=args.attempts)
    print(f"FPGA_ID answered after {missed} unanswered attempts")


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


def build_parser() -> argparse.ArgumentParser:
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
    p = sub.add_parser("contrast", help="load contrast tables and arm the commit")
    p.add_argument("--scale", type=int, default=contrast.ALL_SCALES, help="0 to 4, or 7 for every scale (default)")
    p.add_argument("--step", type=int, help="load step 1 to 4 alone, from a one-step file")
    p.add_argument("--file", help="four-step file of 4,096 entries, or one-step file of 1,024 with --step "
                                  "(default: the default tables)")
    p.add_argument("--no-commit", action="store_true", help="leave the commit unarmed")
    p.add_argument("--any-order", action="store_true", help="load tables in which a larger step weighs less")
    p = sub.add_parser("contrast-read", help="read back shadow contrast tables in the table file format")
    p.add_argument("--scale", type=int, default=0, help="0 to 4 (default 0)")
    p.add_argument("--step", type=int, help="read step 1 to 4 alone (default: all four)")
    p.add_argument("--output", help="file to write (default: standard output)")
    p = sub.add_parser("trace", help="read trace samples from a data port")
    p.add_argument("address", type=number)
    p.add_argument("samples", type=number)
    p = sub.add_parser("resync", help="after a link loss or a board reset, flush the link and read FPGA_ID "
                                      "until it answers")
    p.add_argument("--attempts", type=int, default=10, help="FPGA_ID reads before giving up (default 10)")
    p = sub.add_parser("decode", help="decode a file of 32-bit record words, no device needed")
    p.add_argument("file")

    return parser


def main(argv: Optional[List[str]] = None) -> int:
    parser = build_parser()
    args = parser.parse_args(argv)
    if getattr(args, "max_words", MIN_RESULT_WORDS) < MIN_RESULT_WORDS:
        parser.error(f"--max-words must be at least {MIN_RESULT_WORDS}")
    if getattr(args, "attempts", 1) < 1:
        parser.error("--attempts must be at least 1")
    try:
        if args.command == "decode":
            command_decode(args)
            return 0
        device = open_device(args)
        handlers = {"read": command_read, "write": command_write, "repeat": command_repeat,
                    "results": command_results, "contrast": command_contrast,
                    "contrast-read": command_contrast_read, "trace": command_trace,
                    "resync": command_resync}
        handlers[args.command](device, args)
    except (DeviceError, TransportError, ProtocolError, RecordError, ValueError, TimeoutError, OSError) as error:
        print(f"bvm_host: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
