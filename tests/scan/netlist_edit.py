import re


class NetlistError(Exception):
    pass


def verilog_name(name):
    """Netlist spelling of a database instance name, whose brackets keep their escapes."""
    name = name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def instance_names(text):
    names = set()
    for match in re.finditer(r"^\s*\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, flags=re.M):
        names.add(match.group(1).lstrip("\\"))
    return names


def find_instance(text, name):
    """Span of one instance statement, from its master name to the closing parenthesis."""
    token = verilog_name(name).rstrip()
    pattern = r"^\s*\w+\s+" + re.escape(token) + r"\s*\("
    matches = list(re.finditer(pattern, text, flags=re.M))
    if len(matches) != 1:
        raise NetlistError("instance %s found %d times" % (name, len(matches)))
    end = text.find(");", matches[0].end())
    if end < 0:
        raise NetlistError("instance %s has no end" % name)
    return matches[0].start(), end + 2


def pin_net(text, name, pin):
    start, end = find_instance(text, name)
    match = re.search(r"\." + pin + r"\(((?:\\\S+ )|[^()]*)\)", text[start:end])
    if not match:
        raise NetlistError("instance %s has no pin %s" % (name, pin))
    return match.group(1)


def connect_pin(text, name, pin, net):
    start, end = find_instance(text, name)
    block = text[start:end]
    pattern = r"\." + pin + r"\(((?:\\\S+ )|[^()]*)\)"
    changed, count = re.subn(pattern, lambda found: "." + pin + "(" + net + ")", block)
    if count != 1:
        raise NetlistError("instance %s has %d pins %s" % (name, count, pin))
    return text[:start] + changed + text[end:]


def instances_matching(text, pattern, master_pattern=r"\w+", masters=False):
    found = []
    for match in re.finditer(r"^\s*(" + master_pattern + r")\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, flags=re.M):
        name = match.group(2).lstrip("\\")
        if re.search(pattern, name):
            found.append((name, match.group(1)) if masters else name)
    return found
