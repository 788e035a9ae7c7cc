import re
from pathlib import Path

# The kit ships behavioural models of its RVT cells only. The LVT and SLVT
# cells have the same function, so each gets a wrapper around its RVT twin,
# written at run time into the build folder.
MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
HEADER = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def model_paths(platform_dir):
    folder = Path(platform_dir) / "verilog" / "stdcell"
    return [folder / name for name in MODEL_FILES]


def wrappers(paths):
    text = []
    for path in paths:
        source = path.read_text()
        for header in HEADER.finditer(source):
            name = header.group(1)
            ports = [port.strip() for port in (header.group(2) or "").split(",") if port.strip()]
            body = source[header.end():source.find("endmodule", header.end())]
            directions = {}
            for declaration in DIRECTION.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            for flavour in ("L", "SL"):
                lines = [f"module {name}_ASAP7_75t_{flavour} ({', '.join(ports)});"]
                for port in ports:
                    lines.append(f"  {directions[port]} {port};")
                connections = ", ".join(f".{port}({port})" for port in ports)
                lines.append(f"  {name}_ASAP7_75t_R u_cell ({connections});")
                lines.append("endmodule")
                text.append("\n".join(lines))
    return "\n\n".join(text) + "\n"


def write_wrappers(platform_dir, output):
    paths = model_paths(platform_dir)
    missing = [str(path) for path in paths if not path.exists()]
    if missing:
        raise FileNotFoundError("cell models missing: " + " ".join(missing))
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("`timescale 1ns/10ps\n\n" + wrappers(paths))
    return paths + [output]
