"""Sections and their entries of a DEF file as the ECO scripts read them (flow/eco_splice.py, flow/eco_cut.py)."""
import re


# the body of a counted section such as COMPONENTS or NETS, as a match whose group 1 is the text between its lines
def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise SystemExit(f"no {name} section")
    return match


# each entry of a section's body by its name, the entry's text from its dash to its semicolon
def entries(body):
    return {entry.split()[1]: entry for entry in re.findall(r"^\s*- .*?;\s*$", body, re.S | re.M)}
