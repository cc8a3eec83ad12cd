import re
import sys

source, target, *edits = sys.argv[1:]
text = open(source).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))


def count_up(text, section, added):
    return re.sub(rf"^{section} (\d+) ;", lambda match: f"{section} {int(match.group(1)) + added} ;", text, count=1, flags=re.M)


def insert_after(text, section, lines):
    start = re.search(rf"^{section} \d+ ;\n", text, re.M).end()
    return text[:start] + "".join(line + "\n" for line in lines) + text[start:]


for edit in edits:
    if edit == "tied-flop":
        # An ordinary scan flop in a spare flop's state, beside the first scan flop: every
        # input on the LO net of a tie cell of its own, and its output open.
        flop = re.search(r"^    - \S+ (sky130_fd_sc_hd__sdfxtp_\d+) \+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \) \S+) ;", text, re.M)
        if not flop:
            sys.exit("spare_copies: no scan flop to stand beside")
        text = count_up(text, "COMPONENTS", 2)
        text = insert_after(text, "COMPONENTS", [
            f"    - tied_flop {flop.group(1)} + PLACED {flop.group(2)} ;",
            f"    - tied_flop_tie sky130_fd_sc_hd__conb_1 + PLACED {flop.group(2)} ;"])
        text = count_up(text, "NETS", 1)
        text = insert_after(text, "NETS", [
            "    - tied_flop_lo ( tied_flop_tie LO ) ( tied_flop CLK ) ( tied_flop D ) ( tied_flop SCD ) ( tied_flop SCE ) + USE SIGNAL ;"])
    elif edit == "halo":
        # The first spare NAND moves to 3 um west of the first macro, 40 um above its
        # corner and so clear of the corner blockage.
        macro = re.search(r"^    - \S+ sky130_sram_\S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \S+ ;", text, re.M)
        spare = re.search(r"^(    - spare_\d+_\d+_nand0 \S+ \+ (?:PLACED|FIXED) )\( -?\d+ -?\d+ \)", text, re.M)
        if not macro or not spare:
            sys.exit("spare_copies: no macro or no spare NAND in the layout")
        x = int(macro.group(1)) - 3 * units
        y = int(macro.group(2)) + 40 * units
        text = text[:spare.start()] + f"{spare.group(1)}( {x} {y} )" + text[spare.end():]
    else:
        sys.exit(f"spare_copies: no edit {edit}")

open(target, "w").write(text)
