#!/usr/bin/env python3
# Broken copies of the final DEF

import argparse
import sys

# Each case makes one fault, in the macros or in the pins
CASES = {
    "macro_removed": "drop u_bank2.u_way1.u_tag.u_macro",
    "macro_unnamed": "rename u_bank1.u_way0.u_valid.u_macro so that it names no part",
    "part_missing": "rename the tag macro of bank 0 way 1 to a second valid macro",
    "load_swapped": "swap ld_data[7] with its neighbour ld_hit[0]",
    "store_east": "move st_valid from the west to the east edge",
    "port_twice": "list dr_valid twice",
    "bit_missing": "drop sn_flit[100]",
    "port_unplaced": "take the placement off cm_credit",
    "port_unknown": "rename ring_out_valid to spare_out",
}


def read_head(path):
    """Return the lines up to the end of PINS, with the COMPONENTS and PINS sections split into statements"""
    head, components, pins = [], [], []
    section = None
    with open(path, errors="replace") as lines:
        for line in lines:
            words = line.split()
            if section is None:
                head.append(line)
                if words[:1] == ["COMPONENTS"]:
                    section = components
                elif words[:1] == ["PINS"]:
                    section = pins
                continue
            if words[:1] == ["END"]:
                head.append(line)
                if words[1:2] == ["PINS"]:
                    return head, components, pins
                section = None
                continue
            if not words:
                continue
            if words[:1] == ["-"]:
                section.append([line])
            else:
                section[-1].append(line)
    sys.exit("break_def: the DEF has no END PINS")


def find(statements, name):
    for index, statement in enumerate(statements):
        if statement[0].split()[1] == name:
            return index
    sys.exit(f"break_def: {name} not found")


def rename(statement, old, new):
    statement[0] = statement[0].replace(f"- {old} ", f"- {new} ").replace(f"+ NET {old} ", f"+ NET {new} ")


def recount(head, section, count):
    for index, line in enumerate(head):
        if line.split()[:1] == [section]:
            head[index] = f"{section} {count} ;\n"


def break_def(case, head, components, pins):
    if case == "macro_removed":
        del components[find(components, "u_bank2.u_way1.u_tag.u_macro")]
        recount(head, "COMPONENTS", len(components))
    elif case == "macro_unnamed":
        line = components[find(components, "u_bank1.u_way0.u_valid.u_macro")]
        line[0] = line[0].replace("u_valid.u_macro", "u_bytes.u_macro")
    elif case == "part_missing":
        line = components[find(components, "u_bank0.u_way1.u_tag.u_macro")]
        line[0] = line[0].replace("u_tag.u_macro", "u_valid.u_spare")
    elif case == "load_swapped":
        data, hit = find(pins, "ld_data[7]"), find(pins, "ld_hit[0]")
        rename(pins[data], "ld_data[7]", "ld_hit[0]")
        rename(pins[hit], "ld_hit[0]", "ld_data[7]")
    elif case == "store_east":
        statement = pins[find(pins, "st_valid")]
        statement[:] = [line.replace("PLACED ( 42 ", "PLACED ( 371208 ") for line in statement]
        if not any("371208" in line for line in statement):
            sys.exit("break_def: st_valid is not where the case expects it")
    elif case == "port_twice":
        pins.append(list(pins[find(pins, "dr_valid")]))
        recount(head, "PINS", len(pins))
    elif case == "bit_missing":
        del pins[find(pins, "sn_flit[100]")]
        recount(head, "PINS", len(pins))
    elif case == "port_unplaced":
        statement = pins[find(pins, "cm_credit")]
        statement[:] = [line for line in statement if "PLACED" not in line]
        statement[-1] = statement[-1].rstrip("\n") + " ;\n"
    elif case == "port_unknown":
        rename(pins[find(pins, "ring_out_valid")], "ring_out_valid", "spare_out")


def main():
    parser = argparse.ArgumentParser(description="Copy the head of a DEF, to the end of PINS, with one fault.")
    parser.add_argument("def_file")
    parser.add_argument("out_file")
    parser.add_argument("case", choices=sorted(CASES))
    args = parser.parse_args()

    head, components, pins = read_head(args.def_file)
    break_def(args.case, head, components, pins)

    # Write the sections back in their places
    with open(args.out_file, "w") as out:
        for line in head:
            out.write(line)
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                out.writelines(line for statement in components for line in statement)
            elif words[:1] == ["PINS"]:
                out.writelines(line for statement in pins for line in statement)
        out.write("END DESIGN\n")
    print(f"break_def: {args.case}, {CASES[args.case]}, in {args.out_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
