#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

IHP_MACROS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
]
SKY130_MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8"]

# IHP corner names as the standard cells' and the SRAMs' Liberty files end
IHP_CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# Tracks on the cells' own grid: 0.48 um across (site width) and 0.42 um up
TRACKS = [
    ("Metal1", 0.0, 0.48, 0.0, 0.42),
    ("Metal2", 0.0, 0.48, 0.0, 0.42),
    ("Metal3", 0.0, 0.48, 0.0, 0.42),
    ("Metal4", 0.0, 0.48, 0.0, 0.42),
    ("Metal5", 0.0, 0.48, 0.0, 0.42),
    ("TopMetal1", 1.46, 2.28, 1.46, 2.28),
    ("TopMetal2", 2.0, 4.0, 2.0, 4.0),
]


def need(path):
    if not path.is_file():
        sys.exit(f"kit_setup: missing {path}")
    return str(path)


def tcl_list(items):
    return "[list " + " ".join(f"{{{item}}}" for item in items) + "]"


def prefer(platform, path):
    """The flow platform's copy of a kit file where it has one, since sign-off reads that copy."""
    if platform is not None and (platform / path.parent.name / path.name).is_file():
        return platform / path.parent.name / path.name
    return path


def ihp_files(pdk_root, platform):
    kit = pdk_root / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell"
    sram = kit / "sg13g2_sram"

    def own(path):
        return need(prefer(platform, path))

    files = {
        "tech_lef": own(cells / "lef" / "sg13g2_tech.lef"),
        "cell_lef": own(cells / "lef" / "sg13g2_stdcell.lef"),
        "macro_lef": [own(sram / "lef" / f"{m}.lef") for m in IHP_MACROS],
        "cell_gds": own(cells / "gds" / "sg13g2_stdcell.gds"),
        "macro_gds": [own(sram / "gds" / f"{m}.gds") for m in IHP_MACROS],
        "cell_verilog": [need(cells / "verilog" / "sg13g2_stdcell.v")],
        # Sign-off extracts with these rules, so the flow's SPEF uses them too.
        "rcx_rules": need(pdk_root / "ihp-sg13g2" / "libs.tech" / "librelane" / "openrcx"
                          / "IHP_rcx_patterns.rules"),
        "lyt": need(platform / "sg13g2.lyt"),
        "macro_verilog": [need(sram / "verilog" / f"{m}.v") for m in IHP_MACROS]
        + [need(sram / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
           need(sram / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")],
    }
    for corner, (cell_suffix, macro_suffix) in IHP_CORNERS.items():
        files[f"{corner}_cell_lib"] = own(cells / "lib" / f"sg13g2_stdcell_{cell_suffix}.lib")
        # The platform's copy of the 512x64 memory's Liberty gives its outputs a capacitance limit
        # of 6.4e-14 pF, a unit slip, so the memories' timing views come from the PDK.
        files[f"{corner}_macro_libs"] = [
            need(sram / "lib" / f"{m}_{macro_suffix}.lib") for m in IHP_MACROS
        ]
    return files


def sky130_files(pdk_root):
    kit = pdk_root / "sky130A" / "libs.ref"
    cells = kit / "sky130_fd_sc_hd"
    sram = kit / "sky130_sram_macros"
    return {
        "tech_lef": need(cells / "techlef" / "sky130_fd_sc_hd__nom.tlef"),
        "cell_lef": need(cells / "lef" / "sky130_fd_sc_hd.lef"),
        "slow_cell_lib": need(cells / "lib" / "sky130_fd_sc_hd__ss_100C_1v60.lib"),
        # The SRAM ships a typical view only
        "macro_libs": [need(sram / "lib" / f"{m}_TT_1p8V_25C.lib") for m in SKY130_MACROS],
        "macro_lef": [need(sram / "lef" / f"{m}.lef") for m in SKY130_MACROS],
    }


def cut_resistances(tech_lef):
    """Each cut layer's resistance from the technology LEF, in ohms, in the LEF's order."""
    cuts = []
    layer = None
    is_cut = False
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
                is_cut = False
            elif layer and words[:2] == ["TYPE", "CUT"]:
                is_cut = True
            elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
                layer = None
            elif layer and is_cut and len(words) >= 2 and words[0] == "RESISTANCE":
                cuts.append((layer, float(words[1])))
    return cuts


def write_if_changed(path, text):
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Write the kit's file lists and run-time settings.")
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    # Sign-off takes the same default for the flow platform.
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ihp = ihp_files(pdk_root, platform)
    sky = sky130_files(pdk_root)

    # TRACKS
    tracks = "".join(
        f"make_tracks {layer} -x_offset {x0} -x_pitch {xp} -y_offset {y0} -y_pitch {yp}\n"
        for layer, x0, xp, y0, yp in TRACKS
    )
    write_if_changed(out / "tracks.tcl", tracks)

    # TCL SETTINGS
    lines = [
        f"set kit(name) ihp-sg13g2",
        f"set kit(tech_lef) {{{ihp['tech_lef']}}}",
        f"set kit(cell_lef) {{{ihp['cell_lef']}}}",
        f"set kit(macro_lef) {tcl_list(ihp['macro_lef'])}",
        f"set kit(cell_gds) {{{ihp['cell_gds']}}}",
        f"set kit(macro_gds) {tcl_list(ihp['macro_gds'])}",
    ]
    for corner in IHP_CORNERS:
        libs = [ihp[f"{corner}_cell_lib"]] + ihp[f"{corner}_macro_libs"]
        lines.append(f"set kit(libs,{corner}) {tcl_list(libs)}")
    lines += [
        "set kit(site) CoreSite",
        f"set kit(tracks) {{{(out / 'tracks.tcl').resolve()}}}",
        "set kit(tie_high) {sg13g2_tiehi L_HI}",
        "set kit(tie_low) {sg13g2_tielo L_LO}",
        "set kit(fill_cells) {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}",
        "set kit(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}",
        "set kit(buffer) sg13g2_buf_4",
        "set kit(scan_twins) {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2"
        " sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}",
        "set kit(scan_enable_pin) SCE",
        "set kit(scan_data_pin) SCD",
        "set kit(diode) sg13g2_antennanp",
        f"set kit(rcx_rules) {{{ihp['rcx_rules']}}}",
        f"set kit(lyt) {{{ihp['lyt']}}}",
        "set kit(power) VDD",
        "set kit(ground) VSS",
        # Wire values fitted to the kit's extraction, per layer and averaged for signals and clocks
        "set kit(layer_rc) {",
        "  Metal1 8.54576E-03 1e-10",
        "  Metal2 2.53519E-03 1.69121E-04",
        "  Metal3 1.54329E-03 1.82832E-04",
        "  Metal4 6.31424E-04 1.66454E-04",
        "  Metal5 6.84051E-04 8.57431E-05",
        "}",
        "set kit(signal_rc) {2.07259E-03 1.73072E-04}",
        "set kit(clock_rc) {2.48603E-03 1.44812E-04}",
    ]
    # Via resistances as the technology LEF gives them, in kilohms for the wire estimates
    vias = [(layer, ohms) for layer, ohms in cut_resistances(ihp["tech_lef"]) if layer != "Cont"]
    if [layer for layer, _ in vias] != ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]:
        sys.exit(f"kit_setup: unexpected cut layers in {ihp['tech_lef']}: {vias}")
    lines.append("set kit(via_r) {" + " ".join(f"{layer} {ohms / 1000:.4g}" for layer, ohms in vias) + "}")
    write_if_changed(out / "kit.tcl", "\n".join(lines) + "\n")

    # MAKE SETTINGS
    make = [
        f"KIT_TECH_LEF := {ihp['tech_lef']}",
        f"KIT_CELL_LEF := {ihp['cell_lef']}",
        f"KIT_MACRO_LEF := {' '.join(ihp['macro_lef'])}",
        f"KIT_CELL_VERILOG := {' '.join(ihp['cell_verilog'])}",
        f"KIT_MACRO_VERILOG := {' '.join(ihp['macro_verilog'])}",
    ]
    for corner in IHP_CORNERS:
        make.append(f"KIT_{corner.upper()}_LIBS := {ihp[f'{corner}_cell_lib']} "
                    + " ".join(ihp[f"{corner}_macro_libs"]))
    make += [
        f"KIT_CELL_GDS := {ihp['cell_gds']}",
        f"KIT_MACRO_GDS := {' '.join(ihp['macro_gds'])}",
        f"KIT_LYT := {ihp['lyt']}",
        f"SKY130_TECH_LEF := {sky['tech_lef']}",
        f"SKY130_CELL_LEF := {sky['cell_lef']}",
        f"SKY130_MACRO_LEF := {' '.join(sky['macro_lef'])}",
        f"SKY130_SLOW_LIBS := {sky['slow_cell_lib']} {' '.join(sky['macro_libs'])}",
    ]
    write_if_changed(out / "kit.mk", "\n".join(make) + "\n")


if __name__ == "__main__":
    main()
