# ------------------------------------------------------------------------------
# cases.py    reader for the known-answer and layout case files
# ------------------------------------------------------------------------------

import re

KINDS = {
    "aes":    {"key", "input", "output"} | {f"start.{r}" for r in range(1, 11)}
              | {f"key.{r}" for r in range(11)},
    "gcm":    {"K", "P", "A", "IV", "H", "EK_Y0", "LEN_A_C", "GHASH", "C", "T"},
    "record": {"key", "iv", "sequence", "payload", "record"},
    "layout": set(),
}

STATEMENTS = {
    "key":        ({"handle", "value"}, set()),
    "setup":      ({"session", "handle", "iv", "sequence"}, set()),
    "close":      ({"session"}, set()),
    "clear":      (set(), set()),
    "reset":      (set(), set()),
    "descriptor": (set(), {"session", "segment", "record", "packets", "reserved", "word"}),
    "portion":    ({"first", "last", "piece"}, {"seq", "sent", "user", "drop"}),
    "segment":    (set(), {"length", "bytes", "none"}),
    "counters":   ({"desc", "session", "length", "user", "wraps"}, set()),
    "state":      ({"session", "valid", "sequence", "offset", "length"}, set()),
    "records":    ({"session"}, set()),
}

HEX_FIELDS = {"value", "iv", "bytes"}


class CaseError(Exception):
    pass


class Case:
    def __init__(self, name, path, line):
        self.name = name
        self.path = path
        self.line = line
        self.kind = None
        self.fields = {}
        self.statements = []


def parse_hex(text, where):
    if text == "-":
        return b""
    if not re.fullmatch(r"([0-9a-fA-F]{2})*", text):
        raise CaseError(f"{where}: not a hex byte string: {text!r}")
    return bytes.fromhex(text)


def parse_number(text, where):
    try:
        return int(text, 0)
    except ValueError:
        raise CaseError(f"{where}: not a number: {text!r}") from None


def logical_lines(path):
    """Joins continuation lines (leading white space) onto the last token before them."""
    lines = []
    with open(path, encoding="ascii") as handle:
        for number, raw in enumerate(handle, 1):
            text = raw.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            if text[0] in " \t":
                if not lines:
                    raise CaseError(f"{path}:{number}: continuation line without a field")
                lines[-1][1] += "".join(text.split())
                continue
            lines.append([number, text.strip()])
    return lines


def parse_statement(words, where):
    name = words[0]
    if name not in STATEMENTS:
        raise CaseError(f"{where}: unknown statement {name!r}")
    required, optional = STATEMENTS[name]
    attributes = {}
    for word in words[1:]:
        key, _, value = word.partition("=")
        if key not in required | optional:
            raise CaseError(f"{where}: {name} takes no attribute {key!r}")
        if key in attributes:
            raise CaseError(f"{where}: attribute {key!r} given twice")
        if key in ("drop", "none"):
            if value:
                raise CaseError(f"{where}: {key} is a flag")
            attributes[key] = True
        elif key in HEX_FIELDS:
            attributes[key] = parse_hex(value, where)
        else:
            attributes[key] = parse_number(value, where)
    missing = required - attributes.keys()
    if missing:
        raise CaseError(f"{where}: {name} needs {', '.join(sorted(missing))}")
    return name, attributes, where


def read(path):
    cases = []
    for number, text in logical_lines(path):
        where = f"{path}:{number}"
        words = text.split()
        if words[0] == "case":
            if len(words) != 2:
                raise CaseError(f"{where}: case takes one name")
            cases.append(Case(words[1], path, number))
            continue
        if not cases:
            raise CaseError(f"{where}: line before the first case")
        case = cases[-1]
        if words[0] == "kind":
            if len(words) != 2 or words[1] not in KINDS or case.kind:
                raise CaseError(f"{where}: bad kind line")
            case.kind = words[1]
            continue
        if case.kind is None:
            raise CaseError(f"{where}: field before the kind line")
        if case.kind == "layout":
            case.statements.append(parse_statement(words, where))
            continue
        if len(words) != 2 or words[0] not in KINDS[case.kind]:
            raise CaseError(f"{where}: unknown field or bad value for a {case.kind} case: {text!r}")
        if words[0] in case.fields:
            raise CaseError(f"{where}: field {words[0]} given twice")
        if words[0] == "sequence":
            case.fields[words[0]] = parse_number(words[1], where)
        else:
            case.fields[words[0]] = parse_hex(words[1], where)
    for case in cases:
        if case.kind is None:
            raise CaseError(f"{case.path}:{case.line}: case {case.name} has no kind")
    if not cases:
        raise CaseError(f"{path}: no cases")
    return cases
