"""Read the plain 'set NAME VALUE' lines of a flow settings file."""

import re


def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if not match:
                continue
            value = match.group(2).strip("{}")
            try:
                settings[match.group(1)] = float(value) if "." in value or value.lstrip("-").isdigit() else value
            except ValueError:
                settings[match.group(1)] = value
    return settings
