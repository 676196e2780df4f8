#!/usr/bin/env python3
import copy
import os
import sys
import xml.etree.ElementTree as ET

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import antenna_strict as strict  # noqa: E402

RAISED_RATIO = 250.0


def ratio_of(item):
    category = (item.findtext("category") or "").strip("'")
    key = strict.RATIO_KEYS.get(category)
    for value in item.iter("value"):
        pair = strict.parse_value(value.text or "")
        if key and pair and pair[0] == key:
            return category, key, value
    return category, key, None


def limits_of(root):
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        if name in strict.RATIO_KEYS:
            limits[name] = float(description.rstrip(".").split("=")[-1])
    return limits


def new_item():
    item = ET.Element("item")
    ET.SubElement(item, "tags")
    ET.SubElement(item, "category").text = "'Ant.b_Metal3'"
    ET.SubElement(item, "cell").text = "mpc_chip"
    values = ET.SubElement(item, "values")
    ET.SubElement(values, "value").text = "polygon: (100,100;100,100.5;100.13,100.5;100.13,100)"
    ET.SubElement(values, "value").text = "[#sum_m1_m3] float: 150"
    ET.SubElement(values, "value").text = "[#has_diode] float: 0"
    return item


# CLEAN COPY
# Only the items that stand are kept, so the copy must pass whatever the source report holds.

def clean_copy(source):
    tree = ET.parse(source)
    root = tree.getroot()
    limits = limits_of(root)
    items = root.find("items")
    for item in list(items):
        category, key, value = ratio_of(item)
        if value is None or strict.parse_value(value.text)[1] > limits[category] * strict.ALLOWANCE:
            items.remove(item)
    if len(items) == 0:
        items.append(new_item())
    return tree


def write(tree, path):
    tree.write(path, encoding="utf-8", xml_declaration=True)


# SPOILED COPIES

def spoil(clean, case):
    tree = copy.deepcopy(clean)
    root = tree.getroot()
    item = root.find("items").find("item")
    if case == "ratio_raised":
        category, key, value = ratio_of(item)
        value.text = "[#%s] float: %s" % (key, RAISED_RATIO)
    elif case == "ratio_missing":
        category, key, value = ratio_of(item)
        item.find("values").remove(value)
    elif case == "lax_deck":
        for value in item.iter("value"):
            if (value.text or "").startswith("[#has_diode]"):
                value.text = "[#has_diode] float: 1"
    elif case == "category_missing":
        categories = root.find("categories")
        for category in list(categories):
            if category.findtext("name") == "Ant.b_TopMetal2":
                categories.remove(category)
    elif case == "wrong_top":
        root.find("top-cell").text = "mpc_core"
    return tree


CASES = ["ratio_raised", "ratio_missing", "lax_deck", "category_missing", "wrong_top"]


def main():
    source, folder = sys.argv[1:3]
    os.makedirs(folder, exist_ok=True)
    clean = clean_copy(source)
    write(clean, os.path.join(folder, "clean.lyrdb"))
    for case in CASES:
        write(spoil(clean, case), os.path.join(folder, case + ".lyrdb"))

    # The truncated copy ends inside the item list, as a report of a killed run would.
    text = open(os.path.join(folder, "clean.lyrdb")).read()
    cut = text.index("<items>") + (len(text) - text.index("<items>")) // 2
    with open(os.path.join(folder, "truncated.lyrdb"), "w") as stream:
        stream.write(text[:cut])
    print("cases written to " + folder)


if __name__ == "__main__":
    main()
