"""Settings of a speed grade and of an outline, read from their files (constraints/grade_*.sdc,
constraints/outline_*.sdc)."""

import argparse
import pathlib
import re
import sys

SETTING = re.compile(r"set\s+([A-Za-z_]\w*)\s+(.*?)\s*")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")
WORD = re.compile(r"[A-Za-z_]\w*")


class GradeError(Exception):
    pass


def scalar(text):
    """A number as a float, a word or "" as a string, or None for anything else."""
    if NUMBER.fullmatch(text):
        return float(text)
    if WORD.fullmatch(text):
        return text
    if text == '""':
        return ""
    return None


def read_list(path, name, number, text, lines):
    """A braced list, from its opening brace in the text to the brace that closes it, over as many
    lines as it takes, as a list of strings and nested lists. A brace opens or closes a list only
    beside a space, the line's end or another brace, as in Tcl, and nothing may follow the list."""
    first = number
    holder = []
    stack = [holder]
    while True:
        stripped = text.strip()
        for match in re.finditer(r"\{|\}|[^\s{}]+", text):
            token = match.group()
            before = text[match.start() - 1] if match.start() else " "
            after = text[match.end()] if match.end() < len(text) else " "
            if token == "{" and (before.isspace() or before == "{"):
                stack[-1].append([])
                stack.append(stack[-1][-1])
            elif token == "}" and len(stack) > 1 and (after.isspace() or after == "}"):
                stack.pop()
                if len(stack) == 1:
                    if text[match.end():].strip():
                        break
                    return holder[0]
            elif token not in "{}" and (NUMBER.fullmatch(token) or WORD.fullmatch(token)):
                stack[-1].append(token)
            else:
                break
        else:
            number, text = next(lines, (None, None))
            if text is None:
                raise GradeError(f"{path}:{first}: the list {name} is never closed")
            continue
        raise GradeError(f"{path}:{number}: cannot read '{stripped}' in the list {name}")


def read_file(path):
    """Every `set NAME VALUE` of one file by name. VALUE is a number (a float), a word, "" or a
    braced list of numbers, words and braced lists over one or more lines (a list of strings and
    lists). Comments and blank lines are skipped, and any other line stops the read, since a
    setting that is not understood here would still reach the constraints and the layout."""
    path = pathlib.Path(path)
    try:
        text = path.read_text()
    except OSError as error:
        raise GradeError(f"cannot read the settings {path}: {error.strerror}") from None
    settings = {}
    lines = enumerate(text.splitlines(), start=1)
    for number, line in lines:
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        match = SETTING.fullmatch(stripped)
        if not match:
            raise GradeError(f"{path}:{number}: cannot read '{stripped}'")
        name, value = match.groups()
        first = number
        if value.startswith("{"):
            value = read_list(path, name, number, value, lines)
        else:
            value = scalar(value)
            if value is None:
                raise GradeError(f"{path}:{number}: cannot read '{stripped}'")
        if name in settings:
            raise GradeError(f"{path}:{first}: {name} is set twice")
        settings[name] = value
    if not settings:
        raise GradeError(f"{path} sets nothing")
    return settings


def read_settings(*paths):
    """The settings of the files in the order given, a later file overriding an earlier one (the
    outline's budget set over the grade's). Empty names are skipped, as make leaves the tall
    outline's settings out of the constraints."""
    settings = {}
    for path in paths:
        if path not in (None, ""):
            settings.update(read_file(path))
    if not settings:
        raise GradeError("no settings file given")
    return settings


def named(paths):
    paths = paths if isinstance(paths, (list, tuple)) else [paths]
    return [str(path) for path in paths if path not in (None, "")]


def value_of(settings, name, paths):
    if name in settings:
        return settings[name]
    files = named(paths)
    if len(files) == 1:
        raise GradeError(f"{files[0]} does not set {name}")
    raise GradeError(f"none of {', '.join(files)} sets {name}")


def setting(settings, name, paths):
    """One numeric setting, or the reason the files lack it."""
    value = value_of(settings, name, paths)
    if not isinstance(value, float):
        raise GradeError(f"{', '.join(named(paths))}: {name} is {value!r}, not a number")
    return value


def word(settings, name, paths, choices=None):
    """One setting that is a word, of the given choices if any."""
    value = value_of(settings, name, paths)
    if not isinstance(value, str) or (choices and value not in choices):
        wanted = " or ".join(choices) if choices else "a word"
        raise GradeError(f"{', '.join(named(paths))}: {name} is {value!r}, not {wanted}")
    return value


def listing(settings, name, paths):
    """One setting that is a braced list, as its words."""
    value = value_of(settings, name, paths)
    if not isinstance(value, list):
        raise GradeError(f"{', '.join(named(paths))}: {name} is {value!r}, not a braced list")
    return value


def tcl_text(item):
    return item if isinstance(item, str) else "{" + " ".join(map(tcl_text, item)) + "}"


def main():
    parser = argparse.ArgumentParser(description="Prints one list setting, a line for each group of its words.")
    parser.add_argument("settings", nargs="+", help="settings files, read in order")
    parser.add_argument("--list", required=True, help="name of the list setting")
    parser.add_argument("--group", type=int, default=1, help="words on each line")
    parser.add_argument("--prefix", default="", help="first word of each line")
    arguments = parser.parse_args()
    try:
        words = listing(read_settings(*arguments.settings), arguments.list, arguments.settings)
    except GradeError as error:
        print(f"settings: {error}", file=sys.stderr)
        return 1
    if arguments.group < 1 or len(words) % arguments.group:
        print(f"settings: {arguments.list} has {len(words)} words, not groups of {arguments.group}", file=sys.stderr)
        return 1

    prefix = [arguments.prefix] if arguments.prefix else []
    for start in range(0, len(words), arguments.group):
        print(" ".join(prefix + [tcl_text(item) for item in words[start:start + arguments.group]]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
