#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

# The rule is computed by the cell list's own code, from the Liberty
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_list  # noqa: E402

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+(?:\.\d+)?)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:#=+\-*/~&|^!?<>@'])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor", "supply0",
                "supply1", "assign", "parameter", "localparam", "integer", "genvar"}
PHYSICAL_CELLS = ("TAPCELL*_ASAP7_75t_*", "FILLER*_ASAP7_75t_*", "DECAP*_ASAP7_75t_*")


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        kind = match.lastgroup
        word = match.group()
        if kind not in ("space", "line_comment", "block_comment", "attribute", "directive"):
            tokens.append((word, line))
        line += word.count("\n")
        position = match.end()
    if position != len(text):
        raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
    return tokens


def split_modules(tokens, path):
    modules = {}
    index = 0
    while index < len(tokens):
        word, line = tokens[index]
        if word != "module":
            raise NetlistError(f"{path}:{line}: expected 'module', found {word!r}")
        name = tokens[index + 1][0].lstrip("\\")
        index += 2
        depth = 0
        while True:
            if index >= len(tokens):
                raise NetlistError(f"{path}: module {name} has no end")
            if tokens[index][0] == ";" and depth == 0:
                index += 1
                break
            depth += {"(": 1, ")": -1}.get(tokens[index][0], 0)
            index += 1
        statements = []
        current = []
        depth = 0
        while True:
            if index >= len(tokens):
                raise NetlistError(f"{path}: module {name} has no endmodule")
            word, line = tokens[index]
            index += 1
            if word == "endmodule" and depth == 0 and not current:
                break
            if word in "([{":
                depth += 1
            elif word in ")]}":
                depth -= 1
            if word == ";" and depth == 0:
                statements.append(current)
                current = []
            else:
                current.append((word, line))
        if name in modules:
            raise NetlistError(f"{path}: module {name} is defined twice")
        modules[name] = statements
    return modules


def instances_of(statements, module, path):
    cells = []
    for statement in statements:
        words = [word for word, _ in statement]
        if not words or words[0] in DECLARATIONS:
            continue
        line = statement[0][1]
        cell_type = words[0].lstrip("\\")
        position = 1
        if position < len(words) and words[position] == "#":
            position = skip_group(words, position + 1, path, line)
        while True:
            if position >= len(words):
                raise NetlistError(f"{path}:{line}: instance of {cell_type} in {module} has no name")
            instance = words[position].lstrip("\\")
            position += 1
            if position < len(words) and words[position] == "[":
                raise NetlistError(f"{path}:{line}: instance arrays are not read ({instance})")
            if position >= len(words) or words[position] != "(":
                raise NetlistError(f"{path}:{line}: cannot read statement starting {' '.join(words[:4])!r}")
            position = skip_group(words, position, path, line)
            cells.append((cell_type, instance))
            if position == len(words):
                break
            if words[position] != ",":
                raise NetlistError(f"{path}:{line}: unexpected {words[position]!r} after instance {instance}")
            position += 1
    return cells


def skip_group(words, position, path, line):
    if position >= len(words) or words[position] != "(":
        raise NetlistError(f"{path}:{line}: expected '('")
    depth = 0
    while position < len(words):
        depth += {"(": 1, ")": -1}.get(words[position], 0)
        position += 1
        if depth == 0:
            return position
    raise NetlistError(f"{path}:{line}: unbalanced parentheses")


def count_netlist(path, top, library, macros):
    text = Path(path).read_text()
    modules = {name: instances_of(statements, name, path)
               for name, statements in split_modules(tokenize(text, path), path).items()}
    if not modules:
        raise NetlistError(f"{path}: no module")

    if top is None:
        used = {cell_type for cells in modules.values() for cell_type, _ in cells}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"{path}: cannot tell the top module among {tops}; give --top")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")

    counts = Counter()
    banned = []
    macro_counts = Counter()
    physical = Counter()

    def walk(module, prefix, stack):
        if module in stack:
            raise NetlistError(f"{path}: module {module} instantiates itself")
        for cell_type, instance in modules[module]:
            name = prefix + instance
            if cell_type in modules:
                walk(cell_type, name + "/", stack + [module])
            elif cell_type in library:
                counts[cell_type] += 1
                if cell_list.yield_reason(cell_type):
                    banned.append((name, cell_type))
            elif any(fnmatch.fnmatchcase(cell_type, pattern) for pattern in PHYSICAL_CELLS):
                physical[cell_type] += 1
            elif any(fnmatch.fnmatchcase(cell_type, pattern) for pattern in macros):
                macro_counts[cell_type] += 1
            else:
                raise NetlistError(f"{path}: {name} is a {cell_type}, which is neither a cell of the "
                                   f"Liberty, a module of the netlist nor a named macro")

    walk(top, "", [])
    return top, counts, banned, macro_counts, physical


def main():
    parser = argparse.ArgumentParser(description="Count barred cells and the SLVT share of netlists.")
    parser.add_argument("netlists", nargs="+", type=Path)
    parser.add_argument("--top", help="top module, if the netlist holds several")
    parser.add_argument("--macro", action="append", default=[], help="cell pattern of macros and hardened blocks")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="percent")
    parser.add_argument("--lib-dir", type=Path, default=None)
    parser.add_argument("--summary", type=Path, help="also write the result lines here")
    args = parser.parse_args()

    library = cell_list.all_cells(args.lib_dir or cell_list.default_lib_dir())
    lines = []
    failed = False
    for netlist in args.netlists:
        try:
            top, counts, banned, macro_counts, physical = count_netlist(netlist, args.top, library, args.macro)
        except (NetlistError, OSError) as error:
            print(f"check_cells: ERROR {error}", file=sys.stderr)
            sys.exit(2)

        total = sum(counts.values())
        if total == 0:
            print(f"check_cells: ERROR {netlist}: no standard cell found", file=sys.stderr)
            sys.exit(2)
        flavors = Counter()
        for cell, number in counts.items():
            flavors[cell_list.base_name(cell)[1]] += number
        slvt_share = 100.0 * flavors["SL"] / total
        verdict = "PASS"
        if banned or slvt_share > args.max_slvt:
            verdict = "FAIL"
            failed = True

        lines.append(f"{netlist} ({top}): {total} cells, {len(banned)} barred, "
                     f"RVT {flavors['R']}, LVT {flavors['L']}, SLVT {flavors['SL']} ({slvt_share:.1f}%, "
                     f"limit {args.max_slvt:g}%), macros {sum(macro_counts.values())}, "
                     f"physical {sum(physical.values())}: {verdict}")
        for name, cell in banned[:20]:
            lines.append(f"  barred: {name} ({cell}, {cell_list.yield_reason(cell)})")
        if len(banned) > 20:
            lines.append(f"  barred: {len(banned) - 20} more")

    print("\n".join(lines))
    if args.summary:
        args.summary.write_text("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
