#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check.py    runs the model against every case file
# ------------------------------------------------------------------------------

import glob
import os
import sys
from collections import deque

import aes128
import cases
import engine
import gcm
import tls_record


class Failures(list):
    def compare(self, what, got, expected):
        if got != expected:
            show = (lambda v: v.hex()) if isinstance(expected, (bytes, bytearray)) else repr
            self.append(f"{what}: model {show(got)}, expected {show(expected)}")

# ------------------------------------------------------------------------------
# Known answers
# ------------------------------------------------------------------------------

def check_aes(case, failures):
    f = case.fields
    for name in ("key", "input"):
        if name not in f:
            raise cases.CaseError(f"{case.path}:{case.line}: aes case needs {name}")
    output, starts, round_keys = aes128.encrypt_trace(f["key"], f["input"])
    checked = 0
    if "output" in f:
        failures.compare("output", output, f["output"])
        checked += 1
    for r in range(1, 11):
        if f"start.{r}" in f:
            failures.compare(f"state at start of round {r}", starts[r], f[f"start.{r}"])
            checked += 1
    for r in range(11):
        if f"key.{r}" in f:
            failures.compare(f"round key {r}", round_keys[r], f[f"key.{r}"])
            checked += 1
    return checked


def check_gcm(case, failures):
    f = case.fields
    for name in ("K", "IV", "T"):
        if name not in f:
            raise cases.CaseError(f"{case.path}:{case.line}: gcm case needs {name}")
    ciphertext, tag, trace = gcm.encrypt(f["K"], f["IV"], f.get("P", b""), f.get("A", b""))
    failures.compare("T", tag, f["T"])
    failures.compare("C", ciphertext, f.get("C", b""))
    checked = 2
    for name, value in (("H", trace["H"]), ("EK_Y0", trace["EKY0"]),
                        ("LEN_A_C", trace["LEN"]), ("GHASH", trace["GHASH"])):
        if name in f:
            failures.compare(name, value, f[name])
            checked += 1
    return checked


def check_record(case, failures):
    f = case.fields
    for name in ("key", "iv", "sequence", "payload", "record"):
        if name not in f:
            raise cases.CaseError(f"{case.path}:{case.line}: record case needs {name}")
    got = tls_record.record(f["key"], f["iv"], f["sequence"], f["payload"])
    failures.compare("record", got, f["record"])
    return 1

# ------------------------------------------------------------------------------
# Layout cases
# ------------------------------------------------------------------------------

def pattern(start, count):
    # Plaintext byte c of every record is c mod 256
    return bytes((start + i) & 0xFF for i in range(count))


def group_descriptors(statements):
    """Attaches the portion and segment lines that follow each descriptor."""
    groups = []
    for name, attributes, where in statements:
        if name == "portion":
            if not groups or groups[-1][0] != "descriptor" or groups[-1][3] is not None:
                raise cases.CaseError(f"{where}: portion outside a descriptor")
            groups[-1][2].append((attributes, where))
        elif name == "segment":
            if not groups or groups[-1][0] != "descriptor" or groups[-1][3] is not None:
                raise cases.CaseError(f"{where}: segment outside a descriptor")
            groups[-1][3] = (attributes, where)
        else:
            if groups and groups[-1][0] == "descriptor" and groups[-1][3] is None:
                raise cases.CaseError(f"{groups[-1][4]}: descriptor without a segment line")
            groups.append([name, attributes, [], None, where])
    if groups and groups[-1][0] == "descriptor" and groups[-1][3] is None:
        raise cases.CaseError(f"{groups[-1][4]}: descriptor without a segment line")
    return groups


def make_descriptor(attributes, where, model):
    if "word" in attributes:
        if len(attributes) != 1:
            raise cases.CaseError(f"{where}: word excludes the other fields")
        return engine.Descriptor.from_word(attributes["word"])
    for name in ("session", "segment", "record"):
        if name not in attributes:
            raise cases.CaseError(f"{where}: descriptor needs {name}")
    descriptor = engine.Descriptor(attributes["session"], attributes["segment"], attributes["record"],
                                   0, attributes.get("reserved", 0))

    # Without a packets field the count is the flow generator's own
    descriptor.packets = attributes.get("packets", model.packet_count(descriptor))
    return descriptor


def check_layout(case, failures):
    model = engine.Engine()
    checked = 0
    history = {}
    east = {}
    setups = {}

    for name, attributes, portion_lines, segment_line, where in group_descriptors(case.statements):
        if name == "key":
            model.key_install(attributes["handle"], attributes["value"])
        elif name == "setup":
            session = attributes["session"]
            model.session_setup(session, attributes["handle"], attributes["iv"], attributes["sequence"])
            history[session] = []
            east[session] = bytearray()
            setups[session] = attributes
        elif name == "close":
            model.session_close(attributes["session"])
        elif name == "clear":
            model.clear_counters()
        elif name == "reset":
            model.core_reset()
        elif name == "counters":
            expected = dict(zip(engine.COUNTER_NAMES, (attributes["desc"], attributes["session"],
                            attributes["length"], attributes["user"], attributes["wraps"])))
            failures.compare(f"{where} counters", model.counters, expected)
            checked += 1
        elif name == "state":
            expected = {key: attributes[key] for key in ("valid", "sequence", "offset", "length")}
            got = model.session_read(attributes["session"])
            got.pop("handle")
            failures.compare(f"{where} session state", got, expected)
            checked += 1
        elif name == "records":
            checked += check_records(model, attributes["session"], setups, history, east, where, failures)
        elif name == "descriptor":
            descriptor = make_descriptor(attributes, where, model)
            planned = model.preview(descriptor)
            west = deque()
            position = 0
            for index, (portion, portion_where) in enumerate(portion_lines):
                piece = portion["piece"]
                sent = portion.get("sent", piece)
                first = portion["first"]
                here = position
                position += portion["last"] - first + 1
                if piece == 0 and "sent" not in portion:
                    continue

                # East lane of the piece's first byte, whether the segment ends at
                # its last plaintext byte or at the type byte, and whether the
                # portion holds the type byte
                lane = (here + max(0, tls_record.HEADER_BYTES - first)) % engine.BEAT_BYTES
                type_offset = planned[index].record_length + tls_record.HEADER_BYTES if index < len(planned) else -1
                ends_segment = index == len(portion_lines) - 1 and portion["last"] <= type_offset
                type_inside = first < type_offset <= portion["last"]
                start = max(first, tls_record.HEADER_BYTES) - tls_record.HEADER_BYTES
                west.extend(engine.make_packet(pattern(start, sent), portion.get("user", descriptor.session),
                                               lane, ends_segment, type_inside, piece))
            result = model.run(descriptor, west)
            if west:
                failures.append(f"{where}: {len(west)} payload beats were not taken")

            got = [(p.sequence, p.first, p.last, p.piece, p.drop) for p in result.portions]
            expected = [(p.get("seq"), p["first"], p["last"], p["piece"], p.get("drop", False))
                        for p, _ in portion_lines]
            failures.compare(f"{where} portions", got, expected)

            segment, segment_where = segment_line
            if segment.get("none"):
                if len(segment) != 1:
                    raise cases.CaseError(f"{segment_where}: none excludes the other fields")
                failures.compare(f"{segment_where} segment sent", result.segment is not None, False)
            else:
                if "length" not in segment:
                    raise cases.CaseError(f"{segment_where}: segment needs length or none")
                if result.segment is None:
                    failures.append(f"{segment_where}: model sent no segment")
                else:
                    failures.compare(f"{segment_where} segment length",
                                     len(result.segment), segment["length"])
                    failures.compare(f"{segment_where} beats", len(result.beats), -(-segment["length"] // 8))
                    if "bytes" in segment:
                        failures.compare(f"{segment_where} segment bytes", result.segment, segment["bytes"])
                    if descriptor.session in east:
                        east[descriptor.session] += result.segment
            checked += 1
            if descriptor.session in history and result.segment is not None:
                history[descriptor.session].extend(zip(result.portions, [p for p, _ in portion_lines]))
        else:
            raise cases.CaseError(f"{where}: statement {name} not allowed here")
    return checked


def check_records(model, session, setups, history, east, where, failures):
    """The session's east bytes must be a prefix of its whole records, computed in one piece."""
    if session not in setups:
        raise cases.CaseError(f"{where}: records for a session that was never set up")
    key = model.keys[setups[session]["handle"]]
    records = {}
    order = []
    for portion, expected in history[session]:
        if portion.sequence not in records:
            records[portion.sequence] = bytearray(portion.record_length)
            order.append((portion.sequence, portion.record_length))
        taken = min(expected.get("sent", portion.piece), portion.piece)
        start = portion.piece_start
        records[portion.sequence][start:start + taken] = pattern(start, taken)
    whole = b"".join(tls_record.record(key, setups[session]["iv"], sequence, bytes(records[sequence]))
                     for sequence, _ in order)
    if not east[session]:
        raise cases.CaseError(f"{where}: session {session} sent no bytes to compare")
    sent = bytes(east[session])
    failures.compare(f"{where} records of session {session}", sent, whole[:len(sent)])
    return 1

# ------------------------------------------------------------------------------
# Runner
# ------------------------------------------------------------------------------

CHECKS = {"aes": check_aes, "gcm": check_gcm, "record": check_record, "layout": check_layout}


def main(paths):
    if not paths:
        here = os.path.dirname(os.path.abspath(__file__))
        paths = sorted(glob.glob(os.path.join(here, "..", "tests", "cases", "*.txt")))
    if not paths:
        print("error: no case files found")
        return 1
    passed = failed = 0
    for path in paths:
        try:
            file_cases = cases.read(path)
        except (cases.CaseError, OSError, UnicodeDecodeError) as error:
            print(f"ERROR {error}")
            failed += 1
            continue
        for case in file_cases:
            failures = Failures()
            try:
                checked = CHECKS[case.kind](case, failures)
                if checked == 0:
                    failures.append("no value was checked")
            except (cases.CaseError, engine.ModelError, ValueError, KeyError) as error:
                failures.append(f"{type(error).__name__}: {error}")
            label = f"{os.path.basename(path)}:{case.name}"
            if failures:
                failed += 1
                print(f"FAIL  {label}")
                for failure in failures:
                    print(f"      {failure}")
            else:
                passed += 1
                print(f"PASS  {label}  ({checked} checks)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
