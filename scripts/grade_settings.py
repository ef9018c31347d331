"""Settings of a speed grade, read from its constraint file (constraints/grade_*.sdc)."""

import pathlib
import re

SETTING = re.compile(r"set\s+([A-Za-z_]\w*)\s+(-?\d+(?:\.\d+)?)")


class GradeError(Exception):
    pass


def read_settings(path):
    """Every `set NAME VALUE` of the file as a float by name. Comments and blank lines are
    skipped, and any other line stops the read, since a setting that is not understood here
    would still reach the constraints."""
    path = pathlib.Path(path)
    try:
        text = path.read_text()
    except OSError as error:
        raise GradeError(f"cannot read the grade's settings {path}: {error.strerror}") from None
    settings = {}
    for number, line in enumerate(text.splitlines(), start=1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        match = SETTING.fullmatch(stripped)
        if not match:
            raise GradeError(f"{path}:{number}: cannot read '{stripped}'")
        name, value = match.groups()
        if name in settings:
            raise GradeError(f"{path}:{number}: {name} is set twice")
        settings[name] = float(value)
    if not settings:
        raise GradeError(f"{path} sets nothing")
    return settings


def setting(settings, name, path):
    """One setting, or the reason the grade lacks it."""
    if name not in settings:
        raise GradeError(f"{path} does not set {name}")
    return settings[name]
