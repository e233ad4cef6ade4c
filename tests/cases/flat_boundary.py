# flat timing cases with one half of a net through a partition pin left out of the parasitics
import re
import sys
from pathlib import Path

import small_designs


def without_net(text, net):
    section = re.compile(rf"\*D_NET {re.escape(net)} .*?\*END\n\n?", re.S)
    text, count = section.subn("", text)
    if count != 1:
        raise ValueError(f"net {net} is not in the parasitics")
    return text


CASES = {
    'flat_pipe_port_unannotated.spef': without_net(small_designs.CASES['flat_pipe.spef'], 'ptr_valid'),
    'flat_top_boundary_unannotated.spef': without_net(small_designs.CASES['flat_top.spef'], 'from_pipe0'),
    'flat_top_output_unannotated.spef': without_net(small_designs.CASES['flat_top.spef'], 'hdr_valid[0]'),
    'flat_no_output_delay.sdc': small_designs.CASES['flat.sdc'].replace(
        "set_output_delay -clock core_clk 100 [get_ports hdr_valid*]\n", ""),
}


def write(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in CASES.items():
        (folder / name).write_text(text)
    return folder


if __name__ == "__main__":
    write(sys.argv[1])
