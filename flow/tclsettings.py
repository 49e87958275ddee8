"""Reads the plain `set NAME VALUE` lines of flow/settings.tcl for the Python side of the flow."""

import re


def _split_words(text):
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{" and depth == 0:
            depth = 1
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                words.append(word)
                word = ""
                continue
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
            continue
        word += char
    if word:
        words.append(word)
    return words


def _value(raw):
    raw = raw.strip()
    if raw.startswith("{") and raw.endswith("}"):
        return raw[1:-1]
    return raw


def read_settings(path):
    """Returns {name: raw string}; values in brackets (Tcl commands) are kept as written."""
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for included in re.findall(r"^\s*source\s+(\S+)\s*$", text, re.M):
        settings.update(read_settings(included))
    position = 0
    pattern = re.compile(r"^\s*set\s+(\w+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] in "{[":
            opening, closing = text[start], "}" if text[start] == "{" else "]"
            depth, index = 0, start
            while True:
                if text[index] == opening:
                    depth += 1
                elif text[index] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            settings[match.group(1)] = _value(text[start:index + 1])
            position = index + 1
        else:
            end = text.find("\n", start)
            end = len(text) if end < 0 else end
            settings[match.group(1)] = text[start:end].strip()
            position = end
    return settings


def number(settings, name):
    return float(settings[name])


def pairs(settings, name):
    """A braced list of NAME VALUE pairs, as a dict of name to list of words."""
    words = _split_words(settings[name])
    if len(words) % 2:
        raise ValueError(f"{name}: odd number of words")
    return {words[i]: _split_words(words[i + 1]) for i in range(0, len(words), 2)}
