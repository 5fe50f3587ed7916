#!/usr/bin/env python3
"""Writes a release's RTL with every module of the design renamed by a prefix, so that it can be elaborated beside
the current RTL. Kit cells and macros keep their names."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

KIT = re.compile(r"(sg13g2|RM_IHPSG13)_\w+")
TOKEN = re.compile(r"[A-Za-z_][\w$]*|\\\S+|`\w+|\d[\w.']*|'[sS]?[bBoOdDhH]?\w*|\S")
COMMENT_OR_STRING = re.compile(r"//[^\n]*|/\*.*?\*/|\"(?:\\.|[^\"\\])*\"", re.S)
DESIGN_UNITS = {"interface", "package", "program", "primitive", "class", "config", "checker", "bind"}
BOUNDARY = {";", "begin", "end", "generate", "endgenerate", "else", ")", "endcase", "endfunction", "endtask"}
KEYWORDS = {
    "always", "always_comb", "always_ff", "always_latch", "and", "assert", "assign", "automatic", "begin", "bit",
    "break", "buf", "byte", "case", "casex", "casez", "const", "continue", "cover", "default", "disable", "do",
    "else", "end", "endcase", "endfunction", "endgenerate", "endmodule", "endtask", "enum", "final", "for",
    "force", "foreach", "forever", "function", "generate", "genvar", "if", "initial", "inout", "input", "int",
    "integer", "localparam", "logic", "longint", "module", "nand", "negedge", "nor", "not", "or", "output",
    "packed", "parameter", "posedge", "priority", "real", "reg", "release", "repeat", "return", "shortint",
    "signed", "static", "struct", "task", "typedef", "union", "unique", "unique0", "unsigned", "var", "void",
    "while", "wire", "xor", "xnor",
}


class RenameError(Exception):
    pass


def blank(match):
    return re.sub(r"[^\n]", " ", match.group(0))


def tokens(text):
    bare = COMMENT_OR_STRING.sub(blank, text)
    return [(match.group(0), match.start()) for match in TOKEN.finditer(bare)]


def skip_group(words, index, opening, closing):
    """Index after the bracketed group that opens at index."""
    depth = 0
    for position in range(index, len(words)):
        if words[position] == opening:
            depth += 1
        elif words[position] == closing:
            depth -= 1
            if depth == 0:
                return position + 1
    raise RenameError(f"unbalanced {opening}")


def at_statement_start(words, index):
    if index == 0:
        return True
    if words[index - 1] in BOUNDARY:
        return True
    # a label after begin or end, as in "begin : g_lane"
    return index >= 3 and words[index - 2] == ":" and words[index - 3] in ("begin", "end")


def instance_at(words, index):
    """The instance name if an instantiation of words[index] starts there, else None."""
    position = index + 1
    if position < len(words) and words[position] == "#":
        if position + 1 >= len(words) or words[position + 1] != "(":
            return None
        position = skip_group(words, position + 1, "(", ")")
    if position >= len(words) or not re.fullmatch(r"[A-Za-z_][\w$]*", words[position]):
        return None
    name = words[position]
    position += 1
    while position < len(words) and words[position] == "[":
        position = skip_group(words, position, "[", "]")
    if position < len(words) and words[position] == "(":
        return name
    return None


def scan(name, text):
    """Declared modules, and the positions and names of instantiated modules."""
    found = tokens(text)
    words = [word for word, _ in found]
    declared = []
    instantiated = []
    depth = 0
    label = -1
    for index, word in enumerate(words):
        if index <= label:
            continue
        if word.startswith("`") and word != "`timescale":
            raise RenameError(f"{name}: compiler directive {word} is not handled")
        if word.startswith("\\"):
            raise RenameError(f"{name}: escaped identifier {word} is not handled")
        if word in ("module", "macromodule"):
            position = index + 1
            if words[position] in ("automatic", "static"):
                position += 1
            declared.append((words[position], found[position][1]))
            depth += 1
        elif word == "endmodule":
            depth -= 1
            if index + 2 < len(words) and words[index + 1] == ":":
                instantiated.append((words[index + 2], found[index + 2][1], "end label"))
                label = index + 2
        elif word in DESIGN_UNITS and depth == 0:
            raise RenameError(f"{name}: {word} {words[index + 1]} outside a module is not handled")
        elif depth == 0 and word not in (";", "`timescale") and not re.fullmatch(r"\d+(\.\d+)?[munpf]?s|/", word):
            raise RenameError(f"{name}: '{word}' outside a module is not handled")
        elif (depth > 0 and word not in KEYWORDS and re.fullmatch(r"[A-Za-z_][\w$]*", word)
              and at_statement_start(words, index)):
            instance = instance_at(words, index)
            if instance is not None:
                instantiated.append((word, found[index][1], instance))
    if depth != 0:
        raise RenameError(f"{name}: module and endmodule do not pair")
    return declared, instantiated, words


def rename(sources, prefix):
    scanned = {name: scan(name, text) for name, text in sources.items()}
    modules = {}
    for name, (declared, _, _) in scanned.items():
        for module, _ in declared:
            if module in modules:
                raise RenameError(f"{name}: module {module} is also declared in {modules[module]}")
            if KIT.fullmatch(module):
                raise RenameError(f"{name}: declares {module}, a kit cell's name")
            modules[module] = name

    renamed = {}
    counts = {"modules": len(modules), "instances": 0, "kit": {}}
    for name, (declared, instantiated, words) in scanned.items():
        edits = [(position, module) for module, position in declared]
        for module, position, instance in instantiated:
            if module in modules:
                edits.append((position, module))
                counts["instances"] += instance != "end label"
            elif KIT.fullmatch(module) and instance != "end label":
                counts["kit"][module] = counts["kit"].get(module, 0) + 1
            else:
                raise RenameError(f"{name}: {module} {instance} is neither a module of the release nor a kit cell")

        # a module name anywhere else, such as a bind or a hierarchical path, would keep the old name
        kept = sum(1 for word in words if word in modules) - len(edits)
        if kept:
            raise RenameError(f"{name}: {kept} use(s) of a module name outside a declaration or instantiation")

        text = sources[name]
        for position, module in sorted(edits, reverse=True):
            if text[position:position + len(module)] != module:
                raise RenameError(f"{name}: offset of {module} lost")
            text = text[:position] + prefix + text[position:]
        renamed[name] = text

    # every declaration and instantiation must now carry the prefix
    for name, text in renamed.items():
        declared, instantiated, _ = scan(name, text)
        for module, _ in declared:
            if not module.startswith(prefix):
                raise RenameError(f"{name}: module {module} kept its name")
        for module, _, instance in instantiated:
            if not module.startswith(prefix) and not KIT.fullmatch(module):
                raise RenameError(f"{name}: instance {instance} of {module} kept its name")
    return renamed, counts


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode:
        raise RenameError(f"git show {commit}:{path}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--commit", help="the release's commit, whose design.json lists its RTL files")
    source.add_argument("--files", nargs="+", help="RTL files on disk, in place of a commit")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.commit:
            files = json.loads(git_show(arguments.commit, "design.json"))["files"]
            sources = {name: git_show(arguments.commit, name) for name in files}
            origin = f"commit {arguments.commit}"
        else:
            files = arguments.files
            sources = {name: Path(name).read_text() for name in files}
            origin = "files"
        renamed, counts = rename(sources, arguments.prefix)
    except (RenameError, OSError, ValueError, KeyError) as error:
        print(f"FAIL rename: {error}")
        return 1

    out = Path(arguments.out)
    written = []
    for name in files:
        path = out / "rtl" / Path(name).name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(renamed[name])
        written.append(str(path.resolve()))
    (out / "files.txt").write_text("".join(f"{path}\n" for path in written))
    kit = ", ".join(f"{cell} {count}" for cell, count in sorted(counts["kit"].items()))
    print(f"renamed {origin}: {len(files)} files, {counts['modules']} modules and {counts['instances']} "
          f"instantiations with prefix {arguments.prefix}; kit instantiations kept: {kit or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
