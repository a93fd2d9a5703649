"""Register table of the interface document: five columns under their headers, and every cell filled."""

import argparse
import sys

import docutils.core
import docutils.utils
from docutils import nodes

SECTION = "Register port"
HEADERS = ["Address", "Register", "Type", "Fields", "Reset"]
TYPES = {"RO", "RW", "W1C"}

parser = argparse.ArgumentParser()
parser.add_argument("document")
arguments = parser.parse_args()

try:
    with open(arguments.document, encoding="utf-8") as source:
        text = source.read()
except OSError as error:
    print(f"FAIL register table: {error}")
    sys.exit(1)

# messages are collected from the tree, not printed, so that a bad table cannot pass as a mere warning
try:
    document = docutils.core.publish_doctree(
        text, source_path=arguments.document,
        settings_overrides={"doctitle_xform": False,
                            "report_level": docutils.utils.Reporter.SEVERE_LEVEL + 1,
                            "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1})
except Exception as error:
    print(f"FAIL register table: {arguments.document} does not parse: {error}")
    sys.exit(1)

sections = [section for section in document.findall(nodes.section)
            if section[0].astext() == SECTION]
if len(sections) != 1:
    print(f"FAIL register table: {len(sections)} sections titled \"{SECTION}\" in {arguments.document}")
    sys.exit(1)
section = sections[0]

failures = []
for message in section.findall(nodes.system_message):
    if message["level"] >= docutils.utils.Reporter.WARNING_LEVEL:
        failures.append(f"line {message.get('line', '?')}: {message[0].astext()}")

tables = list(section.findall(nodes.table))
if len(tables) != 1:
    failures.append(f"{len(tables)} tables under \"{SECTION}\", one expected")
else:
    group = tables[0].next_node(nodes.tgroup)
    head = group.next_node(nodes.thead)
    body = group.next_node(nodes.tbody)
    header_rows = list(head.findall(nodes.row)) if head else []
    if group["cols"] != len(HEADERS):
        failures.append(f"{group['cols']} columns, {len(HEADERS)} expected")
    if len(header_rows) != 1:
        failures.append(f"{len(header_rows)} header rows, one expected")
    else:
        names = [entry.astext() for entry in header_rows[0].findall(nodes.entry)]
        if names != HEADERS:
            failures.append(f"headers {names}, expected {HEADERS}")

    rows = list(body.findall(nodes.row)) if body else []
    if not rows:
        failures.append("no register rows")
    for row in rows:
        cells = [entry.astext().strip() for entry in row.findall(nodes.entry)]
        label = cells[0] if cells and cells[0] else "a row"
        if len(cells) != len(HEADERS):
            failures.append(f"{label}: {len(cells)} cells")
        for name, cell in zip(HEADERS, cells):
            if not cell:
                failures.append(f"{label}: no {name}")

        # a cell that spills over its column boundary shows up first in the type
        if len(cells) > 2 and cells[2] and cells[2] not in TYPES:
            failures.append(f"{label}: type \"{cells[2]}\" is none of {', '.join(sorted(TYPES))}")
    print(f"{len(rows)} registers, columns {group['cols']}")

for failure in failures:
    print(f"FAIL register table: {failure}")
if failures:
    sys.exit(1)
print("PASS register table")
