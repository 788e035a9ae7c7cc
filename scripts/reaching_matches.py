#!/usr/bin/env python3
import argparse
import sys
import time
from dataclasses import dataclass

import bench_sources as sources

sys.path.insert(0, str(sources.ROOT / "model"))

import bokaro_model as model  # noqa: E402

CASES = sources.ROOT / "tests" / "cases"


@dataclass
class Reach:
    context: int
    tag: int
    position: int
    distance: int
    length: int
    limit: int

    def text(self):
        text = (f"context {self.context} tag {self.tag:08x}: distance {self.distance} "
                f"at position {self.position}")
        if self.position + self.length > self.limit:
            text += f", also past OUT_LIMIT {self.limit}"
        return text


class Stop(Exception):
    """The decoder ends the block here, before any match that reaches back."""


# DECODE

def take(reader, count):
    if not reader.available(count):
        raise Stop
    return reader.take(count)


def symbol(code, reader):
    value, bits = code.lookup(reader)
    if value is None or not reader.available(bits):
        raise Stop
    reader.pos += bits
    return value


def decode(payload, limit):
    """Bytes written, and the first match whose distance passes its position as (position, distance,
    length) or None. Decoding ends at that match or where the block ends."""
    reader = model.BitReader(payload)
    written = 0
    try:
        while True:
            final = take(reader, 1)
            block_type = take(reader, 2)

            # stored
            if block_type == 0:
                reader.pos = (reader.pos + 7) & ~7
                length = take(reader, 16)
                if length != take(reader, 16) ^ 0xFFFF:
                    break
                count = min(length, (reader.size - reader.pos) // 8, limit - written)
                written += count
                reader.pos += 8 * count
                if count < length:
                    break
            elif block_type == 3:
                break
            else:
                if block_type == 1:
                    litlen, distance_code = model.FIXED_LITLEN, model.FIXED_DISTANCE
                else:
                    litlen, distance_code = model.read_dynamic_header(reader)

                # symbols
                while True:
                    value = symbol(litlen, reader)
                    if value == 256:
                        break
                    if value < 256:
                        length, distance = 1, 0
                    elif value < 286:
                        index = value - 257
                        length = model.LENGTH_BASE[index] + take(reader, model.LENGTH_EXTRA[index])
                        distance_symbol = symbol(distance_code, reader)
                        if distance_symbol >= 30:
                            raise Stop
                        distance = model.DIST_BASE[distance_symbol] + take(reader, model.DIST_EXTRA[distance_symbol])
                    else:
                        raise Stop
                    if distance > written:
                        return written, (written, distance, length)
                    if written + length > limit:
                        raise Stop
                    written += length
            if final:
                break
    except (Stop, model.StreamError, model.AmbiguousCase):
        pass
    return written, None


# CASES

def scan(name):
    """Block count and the first reaching match of every block of one run's input."""
    beats = model.read_hex(CASES / f"{name}.in.hex")
    contexts = [model.Context(index) for index in range(model.NUM_CONTEXTS)]
    blocks = 0
    reaches = []
    for beat in beats:
        context = contexts[beat.tid]
        packet = context.framer.push(beat)
        if packet is None:
            continue
        if packet.kind == model.PACKET_CONFIG:
            try:
                context.run_config(packet)
            except (model.AmbiguousCase, model.InputRuleError):
                pass
            continue

        # The whole payload is decoded, marked beats and the part that a
        # bench reset cuts off included, so that no reach is missed.
        blocks += 1
        limit = context.effective_limit()
        _, found = decode(packet.payload(), limit)
        if found:
            position, distance, length = found
            reaches.append(Reach(context.index, packet.tag, position, distance, length, limit))
    return blocks, reaches


def reason(reaches):
    count = "1 block reaches" if len(reaches) == 1 else f"{len(reaches)} blocks reach"
    return f"{count} before their start, first {reaches[0].text()}"


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Finds the matches of the bench cases that reach before "
                                                 "the start of their block.")
    parser.add_argument("runs", nargs="*", help="runs to scan, all by default")
    parser.add_argument("--all", action="store_true", help="list every reaching block")
    args = parser.parse_args()

    known = [name for name, _ in sources.bench_runs(sources.design())]
    unknown = [name for name in args.runs if name not in known]
    if unknown:
        print(f"FAIL no bench run named {' '.join(unknown)}")
        return 1

    status = 0
    for name in args.runs or known:
        started = time.monotonic()
        try:
            blocks, reaches = scan(name)
        except (OSError, ValueError, model.InputRuleError) as error:
            print(f"FAIL {name}: {error}")
            status = 1
            continue
        seconds = time.monotonic() - started
        if reaches:
            print(f"REACH {name}: {reason(reaches)} ({blocks} blocks, {seconds:.1f} s)")
        else:
            print(f"CLEAR {name}: no match of its {blocks} blocks reaches before their start ({seconds:.1f} s)")
        if args.all:
            for reach in reaches:
                print(f"    {reach.text()}")
    return status


if __name__ == "__main__":
    sys.exit(main())
