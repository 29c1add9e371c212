"""Liberty text as a tree of groups, and the macro views without internal power."""

import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
COMMENT = re.compile(r"/\*.*?\*/", re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = []
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self, path=()):
        here = path + ((self.kind, tuple(self.args)),)
        yield here, self
        for group in self.groups:
            yield from group.walk(here)

    def value(self, name):
        for attribute, words in self.attributes:
            if attribute == name:
                return " ".join(words).strip('"')
        return None

    def canonical(self):
        """Everything below the group, in order, as nested tuples."""
        return (self.kind, tuple(self.args), tuple((name, tuple(words)) for name, words in self.attributes),
                tuple(group.canonical() for group in self.groups))


def tokens(text):
    text = COMMENT.sub(" ", text).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(text):
    words = tokens(text)
    position = 0

    def statements(group):
        nonlocal position
        while position < len(words) and words[position] != "}":
            name = words[position]
            position += 1
            if words[position] == ":":
                position += 1
                value = []
                while words[position] != ";":
                    value.append(words[position])
                    position += 1
                position += 1
                group.attributes.append((name, value))
                continue
            if words[position] != "(":
                raise ValueError(f"unexpected {words[position]!r} after {name}")
            position += 1
            args = []
            while words[position] != ")":
                if words[position] != ",":
                    args.append(words[position].strip('"'))
                position += 1
            position += 1
            if position < len(words) and words[position] == "{":
                position += 1
                child = Group(name, args)
                statements(child)
                position += 1
                group.groups.append(child)
            else:
                # a complex attribute, whose semicolon the fakeram views leave out
                if position < len(words) and words[position] == ";":
                    position += 1
                group.attributes.append((name, args))

    top = Group("file", [])
    statements(top)
    return top.groups[0]


def without_groups(text, kind):
    """The text with every group of this kind cut out, and the number cut."""
    pattern = re.compile(rf"^[ \t]*{kind}\s*\([^)]*\)\s*\{{", re.M)
    parts = []
    start = 0
    count = 0
    for match in pattern.finditer(text):
        if match.start() < start:
            continue
        depth = 0
        position = match.end() - 1
        while True:
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        end = text.index("\n", position) + 1
        parts.append(text[start:match.start()])
        start = end
        count += 1
    parts.append(text[start:])
    return "".join(parts), count
