# ==============================================================================
# layout_def.py    components and connections of a DEF
# ==============================================================================

import re


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def statements(lines, section):
    """Yields the statements of one DEF section as token lists.

    Only the tokens before the first option ('+') are kept, which leaves out
    the wiring of routed nets.
    """
    inside, tokens, options = False, [], False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if not inside:
            inside = words[0] == section
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            return
        if not options:
            if "+" in words:
                options = True
                tokens.extend(words[:words.index("+")])
            else:
                tokens.extend(words)
        if words[-1] == ";":
            yield tokens if options else tokens[:-1]
            tokens, options = [], False


def read(path):
    """Returns ({instance: master}, {net: [(instance or 'PIN', pin)]}).

    Only the logical connections of each net are kept, not its wiring.
    """
    masters, nets = {}, {}
    with open(path) as layout:
        for tokens in statements(layout, "COMPONENTS"):
            masters[unescape(tokens[1])] = tokens[2]
        for tokens in statements(layout, "NETS"):
            pins, index = [], 2
            while index + 3 < len(tokens) and tokens[index] == "(":
                pins.append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
                index += 4
            nets[unescape(tokens[1])] = pins
    return masters, nets
