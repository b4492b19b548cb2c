"""Fault operators for planted-bug runs on RTL, constraints and flow settings."""

import re

# Tokens

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+ | '[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | '[01xXzZ] | \d[\d_]*)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]* | \$[A-Za-z_][A-Za-z0-9_]*)
  | (?P<operator><<<=|>>>=|<<<|>>>|===|!==|==\?|!=\?|<<=|>>=|<<|>>|<=|>=|==|!=|&&|\|\||->|\+:|-:|::|~&|~\||~\^|\^~|\*\*|\+\+|--|\+=|-=|\*=|/=|&=|\|=|\^=|'\{|.)
""", re.VERBOSE)

OPEN = "([{"
CLOSE = ")]}"
KEYWORDS = {"if", "else", "begin", "end", "assign", "case", "endcase", "for", "default",
            "logic", "wire", "int", "localparam", "parameter", "input", "output", "inout",
            "always_ff", "always_comb", "always_latch", "posedge", "negedge", "or", "and", "not"}


def tokenize(code):
    tokens = []
    position = 0
    while position < len(code):
        match = TOKEN.match(code, position)
        kind = match.lastgroup
        tokens.append((kind, match.group()))
        position = match.end()
    return tokens


def split_comment(line):
    """Return code and trailing comment, or None for lines we never touch."""
    if '"' in line or "`" in line or "/*" in line or "*/" in line:
        return None
    index = line.find("//")
    if index < 0:
        return line, ""
    return line[:index], line[index:]


def depths(tokens):
    level = 0
    result = []
    for kind, text in tokens:
        if text in CLOSE:
            level -= 1
        result.append(level)
        if text in OPEN:
            level += 1
    return result


def assignment_index(tokens, levels):
    for index, (kind, text) in enumerate(tokens):
        if levels[index] == 0 and text in ("=", "<="):
            return index
    return None


def previous_code(tokens, index):
    for position in range(index - 1, -1, -1):
        if tokens[position][0] != "space":
            return position
    return None


def next_code(tokens, index):
    for position in range(index + 1, len(tokens)):
        if tokens[position][0] != "space":
            return position
    return None


def is_operand_end(token):
    kind, text = token
    return (kind == "name" and text not in KEYWORDS) or kind == "number" or text in ")]}"


def rebuild(tokens, index, replacement, comment):
    parts = [text for _, text in tokens]
    parts[index] = replacement
    return "".join(parts) + comment


def rtl_tokens(line):
    split = split_comment(line)
    if split is None:
        return None
    code, comment = split
    if not code.strip():
        return None
    tokens = tokenize(code)
    if any(text.startswith("$") for _, text in tokens):
        return None
    return tokens, depths(tokens), comment


def is_reset_name(text):
    return re.fullmatch(r"(rst|reset|\w+_rst|rst_\w+|\w+_reset|reset_\w+)", text) is not None


def matching_close(tokens, index):
    level = 0
    for position in range(index, len(tokens)):
        text = tokens[position][1]
        if text in OPEN:
            level += 1
        elif text in CLOSE:
            level -= 1
            if level == 0:
                return position
    return None


# RTL operators

def invert_condition(line):
    parsed = rtl_tokens(line)
    if parsed is None:
        return []
    tokens, levels, comment = parsed
    results = []
    for index, (kind, text) in enumerate(tokens):
        if text != "if":
            continue
        opening = next_code(tokens, index)
        if opening is None or tokens[opening][1] != "(":
            continue
        closing = matching_close(tokens, opening)
        if closing is None:
            continue
        inner = "".join(t for _, t in tokens[opening + 1:closing]).strip()
        if not inner:
            continue
        if re.fullmatch(r"![A-Za-z_][\w$]*", inner):
            inverted = inner[1:]
        elif re.fullmatch(r"[A-Za-z_][\w$]*(\[[^\]]*\])?", inner):
            inverted = "!" + inner
        else:
            inverted = "!(" + inner + ")"
        parts = [t for _, t in tokens]
        mutated = "".join(parts[:opening + 1]) + inverted + "".join(parts[closing:]) + comment
        results.append(mutated)
    return results


def swap_relational(line):
    parsed = rtl_tokens(line)
    if parsed is None:
        return []
    tokens, levels, comment = parsed
    if re.match(r"\s*for\b", "".join(t for _, t in tokens)):
        return []
    swap = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}
    assignment = assignment_index(tokens, levels)
    results = []
    for index, (kind, text) in enumerate(tokens):
        if text not in swap:
            continue
        if text == "<=" and (index == assignment or (levels[index] == 0 and assignment is None)):
            continue
        if assignment is not None and index < assignment and levels[index] == 0:
            continue
        results.append(rebuild(tokens, index, swap[text], comment))
    return results


def swap_equality(line):
    parsed = rtl_tokens(line)
    if parsed is None:
        return []
    tokens, levels, comment = parsed
    swap = {"==": "!=", "!=": "=="}
    return [rebuild(tokens, index, swap[text], comment)
            for index, (kind, text) in enumerate(tokens) if text in swap]


def swap_and_or(line):
    parsed = rtl_tokens(line)
    if parsed is None:
        return []
    tokens, levels, comment = parsed
    swap = {"&&": "||", "||": "&&", "&": "|", "|": "&"}
    results = []
    for index, (kind, text) in enumerate(tokens):
        if text not in swap:
            continue
        if text in ("&", "|"):
            before = previous_code(tokens, index)
            if before is None or not is_operand_end(tokens[before]):
                continue
        results.append(rebuild(tokens, index, swap[text], comment))
    return results


def shifted_literal(text, step):
    match = re.fullmatch(r"(\d*)\s*'([sS]?)([bBoOdDhH])\s*([0-9a-fA-F_]+)", text)
    if match is None:
        if re.fullmatch(r"\d[\d_]*", text):
            value = int(text.replace("_", "")) + step
            return str(value) if value >= 0 else None
        return None
    width, signed, base, digits = match.groups()
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
    try:
        value = int(digits.replace("_", ""), radix) + step
    except ValueError:
        return None
    if value < 0 or (width and value >= 1 << int(width)):
        return None
    if radix == 10:
        body = str(value)
    else:
        body = format(value, {2: "b", 8: "o", 16: "X" if digits.isupper() else "x"}[radix])
        body = body.zfill(len(digits.replace("_", "")))
    return "%s'%s%s%s" % (width, signed, base, body)


def off_by_one(line):
    parsed = rtl_tokens(line)
    if parsed is None:
        return []
    tokens, levels, comment = parsed
    code = "".join(t for _, t in tokens)
    if re.match(r"\s*(input|output|inout|parameter|for)\b", code):
        return []
    brackets = 0
    results = []
    for index, (kind, text) in enumerate(tokens):
        if text == "[":
            brackets += 1
        elif text == "]":
            brackets -= 1
        if kind != "number" or brackets > 0:
            continue
        following = next_code(tokens, index)
        if following is not None and tokens[following][1] in ("'", "'{", "{"):
            continue
        before = previous_code(tokens, index)
        if before is not None and tokens[before][1] == "#":
            continue
        for step in (1, -1):
            shifted = shifted_literal(text, step)
            if shifted is not None and shifted != text:
                results.append(rebuild(tokens, index, shifted, comment))
    return results


ZERO = re.compile(r"('0|0|\d*\s*'[bBdDhHoO]0+|'\{default:\s*'0\})")


def stuck_at_zero(line):
    parsed = rtl_tokens(line)
    if parsed is None:
        return []
    tokens, levels, comment = parsed
    code = "".join(t for _, t in tokens)
    if re.match(r"\s*(localparam|parameter|for)\b", code) or not code.rstrip().endswith(";"):
        return []
    assignment = assignment_index(tokens, levels)
    if assignment is None:
        return []
    semicolons = [i for i, (_, t) in enumerate(tokens) if t == ";" and levels[i] == 0]
    if len(semicolons) != 1 or semicolons[0] < assignment:
        return []
    right = "".join(t for _, t in tokens[assignment + 1:semicolons[0]]).strip()
    if not right or ZERO.fullmatch(right):
        return []
    parts = [t for _, t in tokens]
    mutated = "".join(parts[:assignment + 1]) + " '0" + "".join(parts[semicolons[0]:]) + comment
    return [mutated]


def drop_reset_term(line):
    parsed = rtl_tokens(line)
    if parsed is None:
        return []
    tokens, levels, comment = parsed
    parts = [t for _, t in tokens]
    results = []
    for index, (kind, text) in enumerate(tokens):
        if kind != "name" or not is_reset_name(text):
            continue
        before = previous_code(tokens, index)
        after = next_code(tokens, index)
        if before is None or after is None:
            continue
        if tokens[before][1] == "(" and tokens[after][1] == ")":
            start = previous_code(tokens, before)
            if start is not None and tokens[start][1] == "if":
                results.append("".join(parts[:index]) + "1'b0" + "".join(parts[index + 1:]) + comment)
        elif tokens[after][1] in ("||", "|"):
            rest = next_code(tokens, after)
            if rest is not None:
                results.append("".join(parts[:index]) + "".join(parts[rest:]) + comment)
        elif tokens[before][1] in ("||", "|"):
            results.append("".join(parts[:before]).rstrip() + "".join(parts[index + 1:]) + comment)
    return results


# Constraint operators

IO_TYPE_SWAP = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}


def change_io_type(line):
    match = re.search(r"IO_TYPE=(\w+)", line)
    if match is None or match.group(1) not in IO_TYPE_SWAP:
        return []
    return [line[:match.start(1)] + IO_TYPE_SWAP[match.group(1)] + line[match.end(1):]]


def change_frequency(line):
    match = re.match(r"(\s*FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)(\s*MHz\s*;.*)$", line)
    if match is None:
        return []
    value = float(match.group(2))
    results = []
    for scaled in (value / 2, value * 2):
        text = ("%g" % scaled)
        results.append(match.group(1) + text + match.group(3))
    return results


def drop_locate(line):
    if re.match(r"\s*LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\"\w+\"\s*;", line):
        return [""]
    return []


def change_site(line):
    match = re.match(r"(\s*LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\"[A-Z]+)(\d+)(\"\s*;.*)$", line)
    if match is None:
        return []
    number = int(match.group(2))
    return [match.group(1) + str(other) + match.group(3) for other in (number + 1, number - 1) if other > 0]


def change_vccio(line):
    match = re.match(r"(\s*BANK\s+\d+\s+VCCIO\s+)([\d.]+)(\s*V\s*;.*)$", line)
    if match is None:
        return []
    other = {"3.3": "2.5", "2.5": "3.3", "1.8": "2.5", "1.2": "1.8"}.get(match.group(2))
    return [match.group(1) + other + match.group(3)] if other else []


# Flow operators

TOOL_LINE = re.compile(r"nextpnr-ecp5|NEXTPNR|yosys|synth_ecp5|ecppack|read_slang")

OPTION_CHANGES = [
    (r"--85k\b", "--45k"),
    (r"--package\s+CABGA756\b", "--package CABGA554"),
    (r"--speed\s+8\b", "--speed 6"),
    (r"--placer\s+static\b", "--placer heap"),
    (r"--freq\s+(\d+)", lambda m: "--freq %d" % (int(m.group(1)) // 2)),
    (r"--seed\s+(\d+)\b", lambda m: "--seed %d" % (int(m.group(1)) + 1)),
    (r"\s--pack-only\b", ""),
    (r"\s--lpf\s+\S+", ""),
    (r"\s-nowidelut\b", ""),
    (r"\s-nodsp\b", ""),
    (r"\s-abc9\b", ""),
    (r"\s--compress\b", ""),
    (r"\s-top\s+(\w+)", lambda m: " -top %s_top" % m.group(1)),
]


def change_tool_option(line):
    if TOOL_LINE.search(line) is None or line.lstrip().startswith("#"):
        return []
    results = []
    for pattern, replacement in OPTION_CHANGES:
        for match in re.finditer(pattern, line):
            text = replacement(match) if callable(replacement) else replacement
            mutated = line[:match.start()] + text + line[match.end():]
            if mutated != line:
                results.append(mutated)
    return results


def change_variant_parameter(line):
    match = re.match(r"(\s*params_\w+\s*:?=.*)$", line)
    if match is None:
        return []
    results = []
    for number in re.finditer(r"=(\d+)", line):
        value = int(number.group(1))
        for other in (value + 1, value - 1):
            if other >= 0:
                results.append(line[:number.start(1)] + str(other) + line[number.end(1):])
    return results


# The fixed list. Names are written into the mutation table, so an operator is
# never renamed or removed once a row uses it.

class Operator:
    def __init__(self, name, kind, function, description):
        self.name = name
        self.kind = kind
        self.function = function
        self.description = description

    def mutants(self, line):
        return [m for m in dict.fromkeys(self.function(line)) if m != line]


OPERATORS = [
    Operator("invert_condition", "rtl", invert_condition, "negate the condition of an if"),
    Operator("swap_relational", "rtl", swap_relational, "move a comparison boundary (< and <=, > and >=)"),
    Operator("swap_equality", "rtl", swap_equality, "exchange == and !="),
    Operator("swap_and_or", "rtl", swap_and_or, "exchange && and ||, or binary & and |"),
    Operator("off_by_one", "rtl", off_by_one, "add or subtract one from a constant"),
    Operator("stuck_at_zero", "rtl", stuck_at_zero, "replace the right side of an assignment by '0"),
    Operator("drop_reset_term", "rtl", drop_reset_term, "remove a reset from a condition"),
    Operator("change_io_type", "constraints", change_io_type, "change an IO_TYPE"),
    Operator("change_frequency", "constraints", change_frequency, "halve or double a FREQUENCY"),
    Operator("drop_locate", "constraints", drop_locate, "delete a LOCATE line"),
    Operator("change_site", "constraints", change_site, "move a LOCATE to the next ball of the row"),
    Operator("change_vccio", "constraints", change_vccio, "change a bank VCCIO"),
    Operator("change_tool_option", "flow", change_tool_option, "change or drop a yosys or nextpnr option"),
    Operator("change_variant_parameter", "flow", change_variant_parameter, "change a variant parameter of the build"),
]

BY_NAME = {operator.name: operator for operator in OPERATORS}


def file_kind(path):
    if path.endswith((".sv", ".v")) and path.startswith("rtl/"):
        return "rtl"
    if path.endswith(".lpf"):
        return "constraints"
    return "flow"


def applicable(path, line):
    """Operators of the file's kind that change this line."""
    kind = file_kind(path)
    return [operator for operator in OPERATORS if operator.kind == kind and operator.mutants(line)]
