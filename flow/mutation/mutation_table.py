"""Reading and appending rows of tests/mutations.tsv."""

import os
import subprocess

COLUMNS = ["id", "file", "anchor", "context", "operator", "mutated", "check", "note"]


class TableError(Exception):
    pass


def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t").replace("\n", "\\n")


def unescape(text):
    result = []
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            if index + 1 >= len(text) or text[index + 1] not in "\\tn":
                raise TableError("bad escape in %r" % text)
            result.append({"\\": "\\", "t": "\t", "n": "\n"}[text[index + 1]])
            index += 2
        else:
            result.append(character)
            index += 1
    return "".join(result)


def read(path):
    """Every row as a dict. Any line that does not parse is an error."""
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise TableError("%s: first line must be the header %s" % (path, "\\t".join(COLUMNS)))
    rows = []
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise TableError("%s:%d: %d fields, expected %d" % (path, number, len(fields), len(COLUMNS)))
        row = dict(zip(COLUMNS, (unescape(field) for field in fields)))
        if not row["id"] or row["id"] in seen:
            raise TableError("%s:%d: missing or repeated id %r" % (path, number, row["id"]))
        for column in ("file", "anchor", "operator", "check"):
            if not row[column]:
                raise TableError("%s:%d: empty %s" % (path, number, column))
        if row["context"].count("\n") != 1:
            raise TableError("%s:%d: context must hold the line before and the line after" % (path, number))
        seen.add(row["id"])
        row["line"] = number
        rows.append(row)
    return rows


def append(path, rows):
    new_file = not os.path.exists(path) or os.path.getsize(path) == 0
    with open(path, "a", encoding="utf-8") as handle:
        if new_file:
            handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(escape(row[column]) for column in COLUMNS) + "\n")


def is_equivalent(row):
    return row["note"].lower().startswith("equivalent")


def repository_files(root):
    """Tracked files plus untracked ones that are not ignored."""
    output = subprocess.run(["git", "-C", root, "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                            check=True, capture_output=True).stdout
    return sorted({name for name in output.decode().split("\0") if name})
