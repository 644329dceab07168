#!/usr/bin/env python3
"""Translation retirement unit reference model."""

import argparse
import random
import re
import sys
from pathlib import Path

PAGES = 16384


def package_contexts():
    """Read the context count from the RTL package, so that the model follows the design."""
    package = Path(__file__).resolve().parent.parent / "rtl" / "tru_pkg.sv"
    found = re.search(r"localparam int CONTEXTS = (\d+);", package.read_text())
    if not found:
        sys.exit("tru_ref: CONTEXTS not found in " + str(package))
    return int(found.group(1))


CONTEXTS = package_contexts()
COUNT_MAX = (1 << 15) - 1
PAGE_LIMIT_RESET = PAGES
CEILING_RESET = COUNT_MAX

# request opcodes
GRANT = 1
RELEASE = 2
KILL = 3
CONFIG = 4

# response status codes
ACCEPT = 0
LIMIT = 1
KILLED = 2
CEILING = 3
PARITY = 4
RANGE = 5
NO_CONTEXT = 6
OPCODE = 7
REGISTER = 8

# configuration registers
CFG_PAGE_LIMIT = 0
CFG_CEILING = 1

# context states as CTX_STATE reports them
FREE = 0
ACTIVE = 1
REPORTED = 2
CLOSED = 3

# management addresses
ID = 0x000
STATUS = 0x004
PAGE_LIMIT = 0x008
CEILING_REG = 0x00C
CTX_STATE = 0x010
CTX_FREE = 0x014
CTX_FAILED = 0x018
ERR_STATUS = 0x020
PARITY_COUNT = 0x024
UNDERFLOW_COUNT = 0x028
TOTAL = 0x100
ID_VALUE = 0x54525501


def request(opcode, tag, page=0, last=0, index=0, value=0):
    """Pack a 128-bit lane request."""
    return (opcode & 0xF) | (tag & 0xFFFF) << 8 | (page & 0x3FFF) << 32 | (last & 0x3FFF) << 48 \
        | (index & 0xFF) << 64 | (value & 0xFFFFFFFF) << 96


def response(opcode, status, tag, context=0, count=0):
    """Pack a 64-bit lane response."""
    return (opcode & 0xF) | (status & 0xF) << 4 | (tag & 0xFFFF) << 8 | (context & 0xF) << 24 \
        | (count & 0x7FFF) << 32


def page_at(slice_index, pipe, word, slot):
    """Page number of a slice, pipe, word and slot."""
    return word << 5 | slot << 3 | pipe << 2 | slice_index


class Context:
    """One shootdown context at message level."""

    def __init__(self):
        self.state = FREE
        self.first = 0
        self.last = 0
        self.total = 0
        self.failed = False
        self.free_written = False
        self.response_delivered = False

    def covers(self, page):
        return self.state != FREE and self.first <= page <= self.last


class TruModel:
    """The unit seen at its ports, one accepted message at a time.

    Messages accepted in one cycle are applied lane 0 first. Responses are
    returned with the request; their order on a lane is free in the unit.
    """

    def __init__(self, contexts=CONTEXTS):
        self.context_count = contexts
        self.reset()

    def reset(self):
        self.counts = [0] * PAGES
        self.corrupt = set()
        self.page_limit = PAGE_LIMIT_RESET
        self.ceiling = CEILING_RESET
        self.contexts = [Context() for _ in range(self.context_count)]
        self.parity_errors = 0
        self.parity_uncounted = False
        self.underflows = 0
        self.parity_seen = False
        self.underflow_seen = False
        self.pending_done = 0
        self.pending_failed = 0
        self.undelivered = {}

    # lane requests

    def accept(self, bundle):
        """Apply one cycle of requests, given as (lane, message) pairs.

        Returns (lane, response or None) for each request in lane order.
        """
        results = []
        for lane, msg in sorted(bundle):
            rsp = self._apply(msg)
            results.append((lane, rsp))
            if rsp is not None and (rsp >> 4 & 0xF) == ACCEPT and (rsp & 0xF) == KILL:
                self.undelivered.setdefault(lane, []).append(rsp >> 24 & 0xF)
        return results

    def _apply(self, msg):
        opcode = msg & 0xF
        tag = msg >> 8 & 0xFFFF
        page = msg >> 32 & 0x3FFF
        last = msg >> 48 & 0x3FFF
        index = msg >> 64 & 0xFF
        value = msg >> 96 & 0xFFFFFFFF
        if opcode == GRANT:
            return self._grant(tag, page)
        if opcode == RELEASE:
            self._release(page)
            return None
        if opcode == KILL:
            return self._kill(tag, page, last)
        if opcode == CONFIG:
            return self._config(tag, index, value)
        return response(opcode, OPCODE, tag)

    def _grant(self, tag, page):
        if page >= self.page_limit:
            return response(GRANT, LIMIT, tag)
        if any(c.covers(page) for c in self.contexts):
            return response(GRANT, KILLED, tag)
        if page in self.corrupt:
            self.parity_uncounted = True
            return response(GRANT, PARITY, tag)
        if self.counts[page] >= self.ceiling:
            return response(GRANT, CEILING, tag)
        self.counts[page] += 1
        return response(GRANT, ACCEPT, tag, count=self.counts[page])

    def _release(self, page):
        if page in self.corrupt:
            # The count and its parity stay as they are, so later scans still fail.
            self.parity_errors += 1
            self.parity_seen = True
            for context in self.contexts:
                if context.covers(page):
                    context.failed = True
            return
        if self.counts[page] == 0:
            self._underflow()
            return
        self.counts[page] -= 1
        for context in self.contexts:
            if context.state == ACTIVE and context.first <= page <= context.last:
                context.total -= 1

    def _underflow(self):
        self.underflows += 1
        self.underflow_seen = True

    def _kill(self, tag, first, last):
        if first > last or last >= self.page_limit:
            return response(KILL, RANGE, tag)
        for number, context in enumerate(self.contexts):
            if context.state == FREE:
                context.state = ACTIVE
                context.first = first
                context.last = last
                context.failed = any(first <= p <= last for p in self.corrupt)
                if context.failed:
                    self.parity_uncounted = True
                context.total = sum(self.counts[p] for p in range(first, last + 1) if p not in self.corrupt)
                context.free_written = False
                context.response_delivered = False
                return response(KILL, ACCEPT, tag, context=number)
        return response(KILL, NO_CONTEXT, tag)

    def _config(self, tag, index, value):
        if index == CFG_PAGE_LIMIT:
            self.page_limit = min(value, PAGES)
        elif index == CFG_CEILING:
            self.ceiling = min(value, COUNT_MAX)
        else:
            return response(CONFIG, REGISTER, tag)
        return response(CONFIG, ACCEPT, tag)

    def inject_parity(self, page):
        """A stored count whose parity no longer matches."""
        self.corrupt.add(page)

    # completions and responses once the unit is quiet

    def deliver(self, lanes):
        """Deliver every response waiting on the given lanes."""
        for lane in lanes:
            for number in self.undelivered.pop(lane, []):
                self.contexts[number].response_delivered = True
                self._try_free(number)

    def drain(self, accept_completion):
        """Report every drained or failed context; accept the completion if asked.

        Returns the completion accepted (done mask | failed mask << 16), or 0.
        """
        for number, context in enumerate(self.contexts):
            if context.state == ACTIVE and (context.total == 0 or context.failed):
                context.state = REPORTED
                self.pending_done |= 1 << number
                if context.failed:
                    self.pending_failed |= 1 << number
        if not accept_completion or self.pending_done == 0:
            return 0
        message = self.pending_done | self.pending_failed << 16
        for number in range(self.context_count):
            if self.pending_done >> number & 1:
                self.contexts[number].state = CLOSED
        self.pending_done = 0
        self.pending_failed = 0
        return message

    def _try_free(self, number):
        context = self.contexts[number]
        if context.state == CLOSED and context.free_written and context.response_delivered:
            context.state = FREE
            context.free_written = False

    # management port

    def write(self, address, data):
        if address == CTX_FREE:
            for number, context in enumerate(self.contexts):
                if data >> number & 1 and context.state == CLOSED:
                    context.free_written = True
                    self._try_free(number)
        elif address == ERR_STATUS:
            if data & 1:
                self.parity_seen = False
                self.parity_errors = 0
                self.parity_uncounted = False
            if data & 2:
                self.underflow_seen = False
                self.underflows = 0

    def read(self, address):
        """Expected read data and the mask of bits that are exact."""
        if address == ID:
            return ID_VALUE, 0xFFFFFFFF
        if address == STATUS:
            return 1 | self.context_count << 8, 0xFFFFFFFF
        if address == PAGE_LIMIT:
            return self.page_limit, 0xFFFFFFFF
        if address == CEILING_REG:
            return self.ceiling, 0xFFFFFFFF
        if address == CTX_STATE:
            value = 0
            mask = 0
            for number, context in enumerate(self.contexts):
                value |= context.state << 2 * number
                if not context.free_written:
                    mask |= 3 << 2 * number
            return value, mask
        if address == CTX_FAILED:
            value = 0
            for number, context in enumerate(self.contexts):
                if context.state in (REPORTED, CLOSED) and context.failed:
                    value |= 1 << number
            return value, 0xFFFFFFFF
        if address == ERR_STATUS:
            mask = 0xFFFFFFFE if self.parity_uncounted and not self.parity_seen else 0xFFFFFFFF
            return int(self.parity_seen) | int(self.underflow_seen) << 1, mask
        if address == PARITY_COUNT:
            return min(self.parity_errors, 0xFFFF), 0 if self.parity_uncounted else 0xFFFFFFFF
        if address == UNDERFLOW_COUNT:
            return min(self.underflows, 0xFFFF), 0xFFFFFFFF
        if TOTAL <= address < TOTAL + 4 * self.context_count:
            context = self.contexts[(address - TOTAL) // 4]
            if context.state == ACTIVE and not context.failed:
                return context.total, 0xFFFFFFFF
            return 0, 0
        if address == CTX_FREE:
            return 0, 0
        return 0, 0xFFFFFFFF


# case file commands, as the testbench reads them
END, SEND, QUIET, TICK, COMPLETION, READ, WRITE, INJECT, RESET, READY, TITLE = range(11)


class CaseWriter:
    """Drive the model and record each step with its expected result."""

    def __init__(self, seed):
        self.model = TruModel()
        self.random = random.Random(seed)
        self.words = []
        self.tag = 0x8000
        self.section = 0
        self.ready_lanes = 0xF
        self.ready_completion = True
        self.completions = 0

    def word(self, command, payload):
        self.words.append(("", command << 248 | payload))

    def title(self, text):
        self.section += 1
        self.words.append((text, TITLE << 248 | self.section))

    def next_tag(self):
        self.tag = 0x8000 | (self.tag + 1) & 0x7FFF
        return self.tag

    def send(self, bundle):
        """bundle: list of (lane, opcode, page, last, index, value)."""
        messages = []
        for lane, opcode, page, last, index, value in bundle:
            messages.append((lane, request(opcode, self.next_tag(), page, last, index, value)))
        results = dict(self.model.accept(messages))
        for position, (lane, msg) in enumerate(messages):
            rsp = results[lane]
            flags = (position == len(messages) - 1) << 239 | (rsp is not None) << 238
            self.word(SEND, lane << 240 | flags | (rsp or 0) << 128 | msg)

    def one(self, lane, opcode, page=0, last=0, index=0, value=0):
        self.send([(lane, opcode, page, last, index, value)])

    def quiet(self):
        self.word(QUIET, 0)
        ready = [lane for lane in range(4) if self.ready_lanes >> lane & 1]
        self.model.deliver(ready)
        self.completions |= self.model.drain(self.ready_completion)
        self.model.deliver(ready)

    def tick(self, cycles):
        self.word(TICK, cycles)

    def check_completions(self):
        self.word(COMPLETION, self.completions)
        self.completions = 0

    def read(self, address):
        value, mask = self.model.read(address)
        self.word(READ, mask << 64 | value << 32 | address)

    def read_all(self):
        for address in (ID, STATUS, PAGE_LIMIT, CEILING_REG, CTX_STATE, CTX_FAILED, ERR_STATUS,
                        PARITY_COUNT, UNDERFLOW_COUNT, 0x01C, 0x02C, 0xFFC):
            self.read(address)
        for number in range(CONTEXTS + 1):
            self.read(TOTAL + 4 * number)

    def write(self, address, data):
        self.word(WRITE, data << 32 | address)
        self.model.write(address, data)

    def free(self, mask):
        self.write(CTX_FREE, mask)
        self.tick(30)

    def free_closed(self):
        mask = 0
        for number, context in enumerate(self.model.contexts):
            if context.state == CLOSED:
                mask |= 1 << number
        if mask:
            self.free(mask)

    def inject(self, page):
        self.word(INJECT, page)
        self.model.inject_parity(page)

    def reset(self, cycles=8):
        self.word(RESET, cycles)
        self.model.reset()

    def ready(self, lanes, completion):
        self.word(READY, int(completion) << 4 | lanes)
        self.ready_lanes = lanes
        self.ready_completion = completion

    def settle(self, cycles=60):
        """Let scans finish, then report and free every drained context."""
        self.quiet()
        self.tick(cycles)
        self.quiet()
        self.check_completions()
        self.free_closed()

    def release_all(self, pages):
        for page in pages:
            for _ in range(self.model.counts[page]):
                self.one(self.random.randrange(4), RELEASE, page)

    def text(self, generator):
        lines = [f"// Generated by {generator}; do not edit.",
                 "// Directed cases of the translation retirement unit with the reference model's results."]
        for comment, value in self.words:
            if comment:
                lines.append(f"// {comment}")
            lines.append(f"{value:064x}")
        lines.append(f"{END << 248:064x}")
        return "\n".join(lines) + "\n"


def write_cases(seed=1):
    """Build every directed case section."""
    case = CaseWriter(seed)

    case.title("registers after reset")
    case.read_all()

    case.title("unknown opcodes and configuration registers")
    case.send([(0, 0, 5, 0, 0, 0), (1, 6, 5, 0, 0, 0), (2, CONFIG, 0, 0, 9, 3), (3, 15, 5, 0, 0, 0)])
    case.quiet()
    case.read_all()

    case.title("kills on every lane of one cycle take contexts in lane order")
    for number in range(4):
        case.one(number, GRANT, 100 + 40 * number)
    case.send([(lane, KILL, 100 + 40 * lane, 120 + 40 * lane, 0, 0) for lane in range(4)])
    case.send([(lane, KILL, 300 + 40 * lane, 301 + 40 * lane, 0, 0) for lane in range(4)])
    case.send([(3, KILL, 500, 510, 0, 0), (1, GRANT, 110, 0, 0, 0)])
    case.quiet()
    case.tick(60)
    case.read_all()
    case.release_all(range(100, 260))
    case.settle()
    case.read_all()

    case.title("kill against grant and release on every lane pair")
    for kill_lane in range(4):
        for other in range(4):
            if other == kill_lane:
                continue
            for opcode in (GRANT, RELEASE):
                first = case.random.randrange(0, PAGES - 100)
                page = first + case.random.randrange(0, 64)
                case.one(other, GRANT, page)
                case.send([(kill_lane, KILL, first, first + 63, 0, 0), (other, opcode, page, 0, 0, 0)])
                case.quiet()
                case.tick(40)
                case.read(CTX_STATE)
                case.read(TOTAL)
                case.release_all([page])
                case.settle(20)

    case.title("references on the first and last page of a range")
    for slice_index in range(4):
        for pipe in range(2):
            for side in range(2):
                page = page_at(slice_index, pipe, 200 + 5 * slice_index + pipe, (slice_index + side) % 4)
                case.one(slice_index, GRANT, page)
                first, last = (page, page + 20) if side == 0 else (page - 20, page)
                case.one(pipe, KILL, first, last)
                case.quiet()
                case.tick(40)
                case.read(CTX_STATE)
                case.read(TOTAL)
                case.release_all([page])
                case.settle(20)

    case.title("ceiling and page limit, with configuration between lanes of one cycle")
    case.one(0, CONFIG, 0, 0, CFG_CEILING, 2)
    case.send([(lane, GRANT, 900, 0, 0, 0) for lane in range(4)])
    case.send([(0, GRANT, 901, 0, 0, 0), (1, CONFIG, 0, 0, CFG_CEILING, 1), (2, GRANT, 901, 0, 0, 0),
               (3, GRANT, 902, 0, 0, 0)])
    case.one(2, CONFIG, 0, 0, CFG_PAGE_LIMIT, 4096)
    case.send([(0, GRANT, 4096, 0, 0, 0), (1, KILL, 4000, 4096, 0, 0), (2, RELEASE, 5000, 0, 0, 0),
               (3, KILL, 20, 10, 0, 0)])
    case.quiet()
    case.tick(30)
    case.read_all()
    case.send([(0, CONFIG, 0, 0, CFG_PAGE_LIMIT, PAGES), (1, CONFIG, 0, 0, CFG_CEILING, COUNT_MAX)])
    case.release_all([900, 901, 902])
    case.quiet()
    case.tick(30)
    case.read_all()

    case.title("parity faults before and after the scan, and releases of a bad count")
    case.write(ERR_STATUS, 3)
    case.send([(0, GRANT, 6000, 0, 0, 0), (1, GRANT, 6000, 0, 0, 0), (2, GRANT, 6100, 0, 0, 0)])
    case.quiet()
    case.inject(6000)
    case.one(0, KILL, 5990, 6010)
    case.one(1, KILL, 6090, 6110)
    case.quiet()
    case.tick(80)
    case.quiet()
    case.check_completions()
    case.read_all()
    case.inject(6100)
    case.tick(5)
    case.one(2, RELEASE, 6100)
    case.quiet()
    case.tick(40)
    case.quiet()
    case.check_completions()
    case.read_all()
    case.free_closed()
    case.write(ERR_STATUS, 3)
    case.one(3, RELEASE, 6000)
    case.one(3, RELEASE, 6000)
    case.quiet()
    case.tick(30)
    case.read_all()

    case.title("completion held while more contexts drain")
    case.ready(0xF, False)
    for number in range(3):
        case.one(number, GRANT, 7000 + 100 * number)
        case.one(number, KILL, 7000 + 100 * number, 7050 + 100 * number)
    case.quiet()
    case.tick(60)
    case.send([(lane, RELEASE, 7000 + 100 * lane, 0, 0, 0) for lane in range(3)])
    case.quiet()
    case.tick(40)
    case.read(CTX_STATE)
    case.ready(0xF, True)
    case.settle()
    case.read_all()

    case.title("random traffic")
    live = []
    for step in range(240):
        bundle = []
        for lane in range(4):
            if case.random.random() < 0.3:
                continue
            pick = case.random.random()
            if pick < 0.45:
                page = case.random.randrange(PAGES)
                bundle.append((lane, GRANT, page, 0, 0, 0))
                live.append(page)
            elif pick < 0.85 and live:
                page = live.pop(case.random.randrange(len(live)))
                bundle.append((lane, RELEASE, page, 0, 0, 0))
            elif pick < 0.93:
                first = case.random.randrange(PAGES - 200)
                bundle.append((lane, KILL, first, first + case.random.randrange(200), 0, 0))
            else:
                bundle.append((lane, case.random.choice((0, 5, 9)), 0, 0, 0, 0))
        if bundle:
            case.send(bundle)
        if step % 40 == 39:
            case.quiet()
            case.tick(60)
            case.quiet()
            case.check_completions()
            case.read_all()
            case.free_closed()
    case.release_all(sorted(set(live)))
    case.settle(100)
    case.read_all()

    case.title("reset clears counts, contexts, configuration and errors")
    case.one(0, GRANT, 40)
    case.one(1, KILL, 30, 50)
    case.one(2, CONFIG, 0, 0, CFG_CEILING, 9)
    case.quiet()
    case.reset()
    case.read_all()
    case.one(0, GRANT, 40)
    case.one(1, KILL, 30, 50)
    case.quiet()
    case.tick(40)
    case.read_all()
    case.release_all([40])
    case.settle()
    case.read_all()
    return case


def self_test():
    """Check the rules that the specification states by example."""
    model = TruModel()
    # kill on lane 0 refuses a grant on lane 1 of the same cycle, not one on a lower lane
    results = model.accept([(0, request(GRANT, 1, 10)), (1, request(KILL, 2, 0, 20)),
                            (2, request(GRANT, 3, 11))])
    assert results[0][1] == response(GRANT, ACCEPT, 1, count=1)
    assert results[1][1] == response(KILL, ACCEPT, 2, context=0)
    assert results[2][1] == response(GRANT, KILLED, 3)
    assert model.contexts[0].total == 1
    # the context completes once its range drains, and stays allocated until CTX_FREE
    assert model.drain(True) == 0
    model.accept([(3, request(RELEASE, 4, 10))])
    assert model.drain(True) == 1
    assert model.accept([(0, request(GRANT, 5, 10))])[0][1] == response(GRANT, KILLED, 5)
    model.write(CTX_FREE, 1)
    assert model.contexts[0].state == CLOSED
    model.deliver([1])
    assert model.contexts[0].state == FREE
    # a release of a bad count changes nothing but the error count
    model.inject_parity(12)
    model.accept([(0, request(RELEASE, 6, 12))])
    assert model.parity_errors == 1 and 12 in model.corrupt
    # a release above the page limit reaches its zero count and underflows
    model.accept([(0, request(CONFIG, 7, index=CFG_PAGE_LIMIT, value=100)), (1, request(RELEASE, 8, 100))])
    assert model.underflows == 1
    # configuration values above a register's range are written as its maximum
    model.accept([(0, request(CONFIG, 9, index=CFG_PAGE_LIMIT, value=0x0001_0005)),
                  (1, request(CONFIG, 10, index=CFG_CEILING, value=0x8000))])
    assert model.page_limit == PAGES and model.ceiling == COUNT_MAX
    print("tru_ref: self test passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default="tests/cases/tru_directed.hex")
    parser.add_argument("--check", action="store_true", help="fail if the case file is out of date")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    self_test()
    case = write_cases(arguments.seed)
    text = case.text(f"model/tru_ref.py --seed {arguments.seed}")
    path = Path(arguments.output)
    print(f"tru_ref: {case.section} sections, {len(case.words)} words")
    if arguments.check:
        if not path.exists() or path.read_text() != text:
            print(f"tru_ref: {path} is out of date")
            return 1
        print(f"tru_ref: {path} is up to date")
        return 0
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    print(f"tru_ref: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
