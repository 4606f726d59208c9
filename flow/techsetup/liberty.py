# ==================================================================
# liberty.py
# Small Liberty reader for the set-up generators
# ==================================================================

import re
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    """A Liberty group: its kind, its arguments, simple attributes and subgroups."""

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for token in TOKEN.findall(text):
        yield token[1:-1] if token.startswith('"') else token


def read(path):
    """Parse a Liberty file and return its library group."""
    tokens = list(_tokens(Path(path).read_text(errors="replace")))
    position = 0
    root = Group("file", [])
    stack = [root]
    while position < len(tokens):
        word = tokens[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[word] = " ".join(tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [token for token in tokens[position + 2:close] if token != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(word, " ".join(args))
                position = close + (2 if after == ";" else 1)
        else:
            raise ValueError(f"{path}: cannot parse near token {position} ({word!r})")
    libraries = root.find("library")
    if len(libraries) != 1 or len(stack) != 1:
        raise ValueError(f"{path}: expected one complete library group")
    return libraries[0]


def cells(path):
    """{cell name: cell group} of a Liberty file."""
    return {cell.name(): cell for cell in read(path).find("cell")}
