"""Command line for the USB link."""

import argparse
import sys
import zlib
from typing import List, Optional

from . import bringup, contrast, session, signoff, trace
from .device import Device, DeviceError, LinkEvent, MIN_RESULT_WORDS
from .protocol import ProtocolError
from .records import RecordError, split_records
from .transport import FileTransport, Ft600Transport, TransportError


def number(text: str) -> int:
    return int(text, 0)


def report_link(event: LinkEvent) -> None:
    if event.kind != "copy":
        print(f"bvm_host: {event.kind}: {event.detail}", file=sys.stderr)


def open_device(args: argparse.Namespace) -> Device:
    if args.ft600:
        Ft600Transport()
    if not (args.write and args.read):
        raise TransportError("give --write and --read, because the FT600 driver is not available "
                             "on this machine")
    device = Device(FileTransport(args.write, args.read), timeout=args.timeout, attempts=args.attempts)
    device.on_event = report_link
    return device


def command_read(device: Device, args: argparse.Namespace) -> None:
    print(f"0x{args.address:04x}: 0x{device.read(args.address):08x}")


def command_write(device: Device, args: argparse.Namespace) -> None:
    device.write(args.address, args.value)
    print(f"0x{args.address:04x} <- 0x{args.value:08x}")


def command_repeat(device: Device, args: argparse.Namespace) -> None:
    for value in device.read_repeat(args.address, args.count):
        print(f"0x{value:08x}")


def print_sequence(device: Device) -> None:
    copies = f", {device.sequence.copies} copies dropped" if device.sequence.copies else ""
    print(f"{device.sequence.records} records, {len(device.sequence.gaps)} sequence gaps{copies}")
    for expected, got in device.sequence.gaps:
        print(f"  gap: expected {expected}, got {got}")


def command_results(device: Device, args: argparse.Namespace) -> None:
    # Print the whole records that came before an unknown one, then report it
    try:
        for record in device.results(limit=args.count, max_words=args.max_words, idle_reads=args.idle_reads):
            print(record.describe())
    except RecordError as error:
        for record in getattr(error, "records", []):
            print(record.describe())
        print_sequence(device)
        device.acknowledge()
        raise
    device.acknowledge()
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
    missed = device.resync()
    print(f"link open after {missed} unanswered attempts, protocol version {device.version}")


def command_clip_read(device: Device, args: argparse.Namespace) -> None:
    data = device.clip_read(args.slot, args.offset, args.count, retries=args.retries)
    raw = signoff.word_bytes(data.words)
    if args.output:
        with open(args.output, "wb") as handle:
            handle.write(raw)
    else:
        for word in data.words:
            print(f"0x{word:08x}")
    attempt = "no chunk" if data.attempt is None else f"attempt {data.attempt}"
    cuts = f", {signoff.plural(data.cuts, 'cut')}" if data.cuts else ""
    print(f"slot {args.slot}, {attempt}: {len(data.words)} words from offset {args.offset}, CRC-32 "
          f"0x{zlib.crc32(raw):08x}, {signoff.plural(data.commands, 'command')}{cuts}" +
          (f", written to {args.output}" if args.output else ""))


def command_input_crc(device: Device, args: argparse.Namespace) -> None:
    for entry in device.read_input_table():
        state = "valid" if entry.valid else "not written"
        print(f"slot {entry.index:2d}: CRC-32 0x{entry.crc:08x}, attempt {entry.attempt}, slot field {entry.slot}, "
              f"frame {entry.frame_number}, {state}")


def command_signoff(device: Device, args: argparse.Namespace) -> int:
    run = signoff.SignOff(device, args.folder, passes=args.passes, wait=args.wait, poll=args.poll, model=args.model,
                          scales_built=args.scales_built, retries=args.retries, commit=not args.no_commit,
                          calibration=args.calibration)
    return 0 if run.run().passed else 1


def command_session(device: Device, args: argparse.Namespace) -> int:
    run = session.Session(device, args.folder, seconds=args.seconds, frames=args.frames, holds=args.holds,
                          interval_frames=args.interval_frames, interval_seconds=args.interval_seconds,
                          hold_frames=args.hold_frames, wait=args.wait, poll=args.poll, read_words=args.read_words,
                          model=args.model, scales_built=args.scales_built, retries=args.retries,
                          commit=not args.no_commit, report=args.report, calibration=args.calibration)
    return 0 if run.run().passed else 1


def command_replay(args: argparse.Namespace) -> int:
    if args.slot is None:
        agree = session.replay_hold(args.folder, model=args.model, scales_built=args.scales_built,
                                    model_only=args.model_only)
        return 0 if agree else 1
    agree = signoff.replay(args.folder, args.slot, pass_number=args.pass_number, model=args.model,
                           scales_built=args.scales_built, model_only=args.model_only)
    return 0 if agree else 1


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
    parser.add_argument("--timeout", type=float, default=1.0, help="seconds to wait for each response (default 1)")
    parser.add_argument("--attempts", type=int, default=10, help="sends of a command, or probes of a resync, "
                                                                 "before the link counts as lost (default 10)")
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
    p.add_argument("--attempts", type=int, default=argparse.SUPPRESS, help="probes before giving up (default 10)")
    p = sub.add_parser("decode", help="decode a file of 32-bit record words, no device needed")
    p.add_argument("file")
    p = sub.add_parser("clip-read", help="read words of a recorded clip slot back")
    p.add_argument("slot", type=number)
    p.add_argument("offset", type=number)
    p.add_argument("count", type=number)
    p.add_argument("--output", help="file for the words, 32-bit little-endian (default: one a line)")
    p.add_argument("--retries", type=int, default=5, help="commands in a row without a new chunk before giving up")
    p = sub.add_parser("input-crc", help="read the input CRC table of the 20 clip slots")
    p = sub.add_parser("signoff", help="record a clip, read it back and compare the replay's records with the model")
    p.add_argument("folder", help="folder for the frames, records and reports")
    p.add_argument("--passes", type=int, default=1, help="replay passes, 1 to 63 (default 1)")
    p.add_argument("--wait", type=float, default=120.0, help="seconds to wait for each stage (default 120)")
    p.add_argument("--poll", type=float, default=0.05, help="seconds between status reads (default 0.05)")
    p.add_argument("--model", help="bvm_model to run (default: build/model/bvm_model)")
    p.add_argument("--scales-built", type=number, default=0x1F, help="scales of the block build (default 0x1F)")
    p.add_argument("--retries", type=int, default=5, help="CLIP_READ commands in a row without a new chunk")
    p.add_argument("--no-commit", action="store_true", help="leave COMMIT alone and take the shadow values as the "
                                                            "ones in force")
    p.add_argument("--calibration", help="calibration file of the bring-up commands to apply first")
    p.add_argument("--attempts", type=int, default=argparse.SUPPRESS, help="as the option before the command")
    p = sub.add_parser("session", help="run continuous mode, hold frames at an interval and compare their records "
                                       "with the model")
    p.add_argument("folder", help="folder for the records, the log, the kept frames and the report")
    p.add_argument("--duration", "--seconds", dest="seconds", type=float,
                   help="run time in seconds (default: until SIGINT or SIGTERM)")
    p.add_argument("--frames", type=int, help="scored frames to run for")
    p.add_argument("--holds", type=int, help="holds to request")
    interval = p.add_mutually_exclusive_group()
    interval.add_argument("--hold-every", "--interval-frames", dest="interval_frames", type=int,
                          help="scored frames between hold requests (default 100)")
    interval.add_argument("--interval-seconds", type=float, help="seconds between hold requests")
    p.add_argument("--hold-frames", type=int, default=6, help="scored frames to wait for each stage of a hold "
                                                              "before it counts as not scored (default 6)")
    p.add_argument("--wait", type=float, default=60.0, help="seconds to wait for each stage (default 60)")
    p.add_argument("--poll", type=float, default=0.01, help="seconds between status reads (default 0.01)")
    p.add_argument("--calibration", help="calibration file of the bring-up commands to apply first")
    p.add_argument("--read-words", type=number, default=session.MAX_READ_WORDS,
                   help="SDRAM words a CLIP_READ request, 1 to 65536 (default 65536)")
    p.add_argument("--model", help="bvm_model to run (default: build/model/bvm_model)")
    p.add_argument("--scales-built", type=number, default=0x1F, help="scales of the block build (default 0x1F)")
    p.add_argument("--retries", type=int, default=5, help="CLIP_READ commands in a row without a new chunk")
    p.add_argument("--no-commit", action="store_true", help="leave COMMIT alone and take the shadow values as the "
                                                            "ones in force")
    p.add_argument("--report", type=float, default=10.0, help="seconds between progress lines (default 10)")
    p.add_argument("--attempts", type=int, default=argparse.SUPPRESS, help="as the option before the command")
    p = sub.add_parser("replay", help="score a kept frame of a sign-off or a session again, no device needed")
    p.add_argument("folder", help="sign-off folder, or a kept hold folder of a session")
    p.add_argument("slot", type=number, nargs="?", help="slot of a sign-off; none for a kept hold")
    p.add_argument("--pass", dest="pass_number", type=int, default=1, help="replay pass (default 1)")
    p.add_argument("--model", help="bvm_model to run (default: build/model/bvm_model)")
    p.add_argument("--scales-built", type=number, default=0x1F)
    p.add_argument("--model-only", action="store_true", help="run the model only, not the block testbench")
    bringup.add_parsers(sub)

    return parser


def main(argv: Optional[List[str]] = None) -> int:
    parser = build_parser()
    args = parser.parse_args(argv)
    if getattr(args, "max_words", MIN_RESULT_WORDS) < MIN_RESULT_WORDS:
        parser.error(f"--max-words must be at least {MIN_RESULT_WORDS}")
    if getattr(args, "attempts", 1) < 1:
        parser.error("--attempts must be at least 1")
    if getattr(args, "retries", 0) < 0:
        parser.error("--retries must not be negative")
    if args.command == "session" and not 1 <= args.read_words <= session.MAX_READ_WORDS:
        parser.error(f"--read-words must be 1 to {session.MAX_READ_WORDS}")
    try:
        if args.command == "decode":
            command_decode(args)
            return 0
        if args.command == "replay":
            return command_replay(args)
        # Commands on the link, each returning its exit status or None for 0
        handlers = {"read": command_read, "write": command_write, "repeat": command_repeat,
                    "results": command_results, "contrast": command_contrast,
                    "contrast-read": command_contrast_read, "trace": command_trace,
                    "resync": command_resync, "clip-read": command_clip_read, "input-crc": command_input_crc,
                    "signoff": command_signoff, "session": command_session,
                    "memtest": bringup.run_command, "calibrate": bringup.run_command}
        device = open_device(args)
        return handlers[args.command](device, args) or 0
    except (DeviceError, TransportError, ProtocolError, RecordError, signoff.SignOffError, session.SessionError,
            bringup.BringupError, ValueError, TimeoutError, OSError) as error:
        print(f"bvm_host: {error}", file=sys.stderr)
        return 1
    except KeyboardInterrupt:
        print("bvm_host: stopped", file=sys.stderr)
        return 130


if __name__ == "__main__":
    sys.exit(main())
