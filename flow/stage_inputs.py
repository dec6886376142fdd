#!/usr/bin/env python3
"""Files that a stage reads, derived from its command and its scripts.

A stage is redone when the content of what it reads changes, so its input list
must hold every script that it runs or sources and every file that those read,
generated copies included. This script derives that list, so that no stage
keeps it by hand:

  * every file named on the stage's command (RUN_SCRIPT=..., tclsh X,
    python3 X, KEY=FILE) and every file listed as an input;
  * for each step of the flow that the command runs (do-STEP), the flow's own
    step scripts, found from the flow's Makefile, and the hook variables that
    those scripts source (PRE_<STEP>_TCL, POST_<STEP>_TCL, FOOTPRINT_TCL, ...),
    resolved through the level's configuration (DESIGN_CONFIG and the files it
    includes) to the project's hook scripts;
  * in each Tcl, SDC, Python or shell file so found, every file that it
    sources or names: a path from the project's root, a path relative to the
    file, a name beside the file ([file dirname [info script]]), and
    $::env(VAR) or $(VAR) through the configuration's variables; and so on,
    file by file, until nothing new is found.

A configuration file (.mk) is hashed as it stands; only its include lines are
followed, so that a hook script counts only for the stage that runs it.

Usage: stage_inputs.py INPUT... -- COMMAND...
Prints the files to add to the stage's inputs, one per line, in a stable
order. Fails on a named project file that does not exist.
"""

import os
import re
import shlex
import sys

REPO = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BUILD = os.path.realpath(os.path.join(REPO, "build"))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TEXT_SUFFIXES = (".tcl", ".sdc", ".py", ".sh", ".txt", ".toml")
NAMED_FILE = re.compile(r"[A-Za-z0-9_./${}():-]*[A-Za-z0-9_]\.(?:tcl|sdc|py|sh|mk|txt|json|lyp|toml)\b")
ENV_REF = re.compile(r"\$::env\((\w+)\)|\$\((\w+)\)|\$\{(\w+)\}")
EXPORT = re.compile(r"^\s*(?:export\s+|override\s+export\s+)*(\w+)\s*(\?|:|\+)?=\s*(.*)$")
HOOK_STEP = re.compile(r"source_step_tcl\s+(PRE|POST)\s+(\w+)")
# Folders that the configuration computes from its own place
FIXED = ("FLOW_DIR", "REPO_DIR", "BUILD_DIR", "CURDIR", "FLOW_HOME", "SCRIPTS_DIR")
HOOK_VAR = re.compile(r"(?:source_env_var_if_exists|env_var_exists_and_non_empty)\s+(\w+)")


def rel(path):
    """A path from the project's root, or the absolute path outside it."""
    path = os.path.normpath(path)
    if path.startswith(REPO + os.sep):
        return os.path.relpath(path, REPO)
    return path


class Config:
    """Variables of a level's configuration, for $(VAR) and $::env(VAR)."""

    def __init__(self):
        self.vars = {"FLOW_DIR": os.path.join(REPO, "flow"), "REPO_DIR": REPO,
                     "BUILD_DIR": os.path.join(REPO, "build"), "CURDIR": REPO,
                     "FLOW_HOME": FLOW_HOME, "SCRIPTS_DIR": os.path.join(FLOW_HOME, "scripts")}
        self.files = []

    def read(self, path):
        path = os.path.abspath(path)
        if path in self.files or not os.path.isfile(path):
            return
        self.files.append(path)
        for line in open(path, errors="replace"):
            line = line.split("#", 1)[0].rstrip()
            m = re.match(r"^\s*-?include\s+(.*)$", line)
            if m:
                words = re.sub(r"\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)",
                               os.path.dirname(path) + "/", m.group(1))
                for word in words.split():
                    target = self.expand(word, os.path.dirname(path))
                    if target:
                        self.read(target)
                continue
            m = EXPORT.match(line)
            if m:
                # Read in make's order: a later setting wins, ?= only sets an
                # unset variable and += appends.
                name, kind, value = m.group(1), m.group(2), m.group(3).strip()
                if name in FIXED or (kind == "?" and name in self.vars):
                    continue
                if kind == "+" and name in self.vars:
                    value = self.vars[name] + " " + value
                self.vars[name] = value

    def expand(self, word, here, depth=0):
        """A word with its variables expanded, or None if one is unknown."""
        if depth > 8:
            return None
        unknown = []

        def sub(m):
            name = m.group(1) or m.group(2) or m.group(3)
            if name in self.vars:
                value = self.expand(self.vars[name], here, depth + 1)
            elif name in os.environ and name != "dir":
                # Exported by the project's make files to the stage's command
                value = os.environ[name]
            else:
                unknown.append(name)
                return ""
            if value is None:
                unknown.append(name)
                return ""
            return value

        word = re.sub(r"\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)", here + "/", word)
        out = ENV_REF.sub(sub, word)
        return None if unknown else out


def flow_steps(targets):
    """The flow's step scripts behind its do- targets."""
    makefile = os.path.join(FLOW_HOME, "Makefile")
    text = open(makefile, errors="replace").read()
    steps = {}
    for m in re.finditer(r"call do-step,(\w+),[^\n]*,(\w+)(?:,[^\n]*)?\)\)", text):
        steps[m.group(1)] = m.group(2)
    groups = {}
    for m in re.finditer(r"^do-([\w.]+):[^\n]*\n((?:\t[^\n]*\n)+)", text, re.M):
        groups[m.group(1)] = re.findall(r"\bdo-([\w.]+)", m.group(2))
    scripts = []
    seen = set()

    def walk(target):
        if target in seen:
            return
        seen.add(target)
        if target in steps:
            scripts.append(os.path.join(FLOW_HOME, "scripts", steps[target] + ".tcl"))
        for sub in groups.get(target, []):
            walk(sub)

    for target in targets:
        walk(target)
    return scripts


def hooks_of(script, seen=None):
    """Hook variables that a step script of the flow sources, with the flow's
    own scripts that it sources."""
    seen = seen if seen is not None else set()
    if script in seen or not os.path.isfile(script):
        return set()
    seen.add(script)
    text = open(script, errors="replace").read()
    names = {f"{kind}_{step}_TCL" for kind, step in HOOK_STEP.findall(text)}
    names |= {name for name in HOOK_VAR.findall(text) if name.endswith("_TCL")}
    names |= set(re.findall(r"\$::env\((\w+_TCL)\)", text))
    for m in re.finditer(r"source\s+\$::env\(SCRIPTS_DIR\)/(\S+\.tcl)", text):
        names |= hooks_of(os.path.join(FLOW_HOME, "scripts", m.group(1)), seen)
    return names


def named_files(path, config, env):
    """Files that a script sources or names."""
    here = os.path.dirname(path)
    found = []
    text = open(path, errors="replace").read()
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("#") and not path.endswith(".sh"):
            continue
        words = set(NAMED_FILE.findall(line))
        for m in re.finditer(r"\$::env\((\w+)\)", line):
            value = config.expand("$(" + m.group(1) + ")", here)
            if value and m.group(1) not in FIXED:
                words.update(value.split())
        for word in words:
            if "$::env(" in word or "$(" in word or "${" in word:
                word = config.expand(word.replace("$::env(", "$("), here)
                if word is None:
                    continue
            for candidate in (word, os.path.join(REPO, word), os.path.join(here, word),
                              os.path.join(here, os.path.basename(word))):
                if os.path.isfile(candidate):
                    found.append(os.path.abspath(candidate))
                    break
    return found


def main(argv):
    if "--" not in argv:
        sys.exit("stage_inputs: usage: stage_inputs.py INPUT... -- COMMAND...")
    split = argv.index("--")
    inputs = [a for a in argv[:split] if "=" not in a]
    words = []
    for word in argv[split + 1:]:
        try:
            words.extend(shlex.split(word))
        except ValueError:
            words.extend(word.split())
    words = [w.strip("';&|") for w in words]

    config = Config()
    env = {}
    for word in words:
        if "=" in word:
            key, value = word.split("=", 1)
            if key == "DESIGN_CONFIG":
                config.read(value)
            if re.match(r"^\w+$", key):
                env[key] = value
    # Settings on the command override the configuration's, as in make
    config.vars.update(env)

    seeds = [os.path.abspath(a) for a in inputs]
    for word in words:
        value = word.split("=", 1)[1] if "=" in word else word
        for candidate in (value, os.path.join(REPO, value)):
            if os.path.isfile(candidate) and candidate.endswith(TEXT_SUFFIXES + (".mk",)):
                seeds.append(os.path.abspath(candidate))
                break
    targets = [w[3:] for w in words if w.startswith("do-")]
    hook_names = set()
    for script in flow_steps(targets):
        hook_names |= hooks_of(script)
    for name in sorted(hook_names):
        if name in config.vars:
            value = config.expand(config.vars[name], REPO)
            for word in (value or "").split():
                if not os.path.isfile(word):
                    sys.exit(f"stage_inputs: {name} names {word}, which does not exist")
                seeds.append(os.path.abspath(word))

    listed = {os.path.abspath(a) for a in inputs}
    found = []
    queue = list(seeds)
    seen = set()
    while queue:
        path = queue.pop(0)
        if path in seen:
            continue
        seen.add(path)
        if os.path.realpath(path).startswith(BUILD + os.sep) and path not in listed:
            # A file in the build folder is another stage's result, and comes
            # in through that stage's stamp, or this stage's own output
            continue
        if path not in listed and not path.startswith(FLOW_HOME + os.sep):
            found.append(path)
        if path.startswith(FLOW_HOME + os.sep) or not path.endswith(TEXT_SUFFIXES + (".mk",)):
            continue
        if path.endswith(".mk"):
            sub = Config()
            sub.read(path)
            queue.extend(p for p in sub.files if p != path)
            continue
        queue.extend(named_files(path, config, env))
    for path in sorted(set(found), key=rel):
        print(rel(path))


if __name__ == "__main__":
    main(sys.argv[1:])
