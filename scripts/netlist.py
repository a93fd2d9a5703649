"""A reader for flat gate-level Verilog as the layout tools write it."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdh][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class NetlistError(Exception):
    pass


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Netlist:
    def __init__(self, path, top):
        with open(path) as source:
            words = list(tokens(source.read()))
        self.ports = {}
        self.instances = {}
        self.assigns = []
        start = None
        for index in range(len(words) - 1):
            if words[index] == "module" and words[index + 1] == top:
                start = index
                break
        if start is None:
            raise NetlistError(f"no module {top} in {path}")
        self._read(words, start + 2)

    def _read(self, words, index):
        while words[index] != ";":
            index += 1
        index += 1
        while True:
            word = words[index]
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                index = self._declaration(words, index)
            elif word == "assign":
                end = words.index(";", index)
                statement = words[index + 1:end]
                if "=" not in statement:
                    raise NetlistError(f"unread assign: {' '.join(statement)}")
                split = statement.index("=")
                self.assigns.append((self._net(statement[:split]), self._net(statement[split + 1:])))
                index = end + 1
            else:
                index = self._instance(words, index)

    def _declaration(self, words, index):
        kind = words[index]
        end = words.index(";", index)
        statement = words[index + 1:end]
        width = [0, 0]
        if statement and statement[0] == "[":
            close = statement.index("]")
            width = [int(statement[1]), int(statement[3])]
            statement = statement[close + 1:]
        if kind != "wire":
            for name in statement:
                if name != ",":
                    self.ports[name] = (kind, width)
        return end + 1

    def _net(self, words):
        return "".join(words)

    def _instance(self, words, index):
        cell, name = words[index], words[index + 1]
        if words[index + 2] != "(":
            raise NetlistError(f"unread statement at {cell} {name}")
        index += 3
        pins = {}
        while words[index] != ")":
            if words[index] == ",":
                index += 1
                continue
            if words[index] != ".":
                raise NetlistError(f"unread connection in {name}: {words[index]}")
            pin = words[index + 1]
            depth = 0
            expression = []
            index += 2
            while True:
                word = words[index]
                if word == "(":
                    depth += 1
                    if depth > 1:
                        expression.append(word)
                elif word == ")":
                    depth -= 1
                    if depth == 0:
                        break
                    expression.append(word)
                else:
                    expression.append(word)
                index += 1
            pins[pin] = self._net(expression)
            index += 1
        if words[index + 1] != ";":
            raise NetlistError(f"no end of instance {name}")
        self.instances[name] = (cell, pins)
        return index + 2

    def drivers(self, output_pins):
        """Map each net to (instance, pin) of the cell output that drives it."""
        driven = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net and pin in output_pins(cell):
                    driven[net] = (name, pin)
        return driven
