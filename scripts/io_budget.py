#!/usr/bin/env python3
# Timing budgets of the external interfaces
import argparse
import json
import os
import re
import subprocess
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
# A margin in ns below the resolution of the assumed figures counts as none
RESOLUTION_NS = 0.05

CLOCK_TYPES = {"DCCA", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "DCSC", "USRMCLK", "TRELLIS_ECLKBUF"}

# Figures that no file of the build gives, each marked assumed in the output
ASSUMED = {
    "lane_closure": (0.728, "transmitter jitter and cable ISI at the pins, 0.35 UI"),
    "edge_jitter": (0.100, "edge clock jitter at the IDDRX2F, peak to peak"),
    "lane_drift": (0.100, "drift of the sampling point between trainings"),
    "tap": (0.025, "DELAYF and DELAYG tap (TAP_PS of sl_lanes)"),
    "lane_wander_bits": (2.0, "drift of the latest lane after the measure, bit periods"),
    "pll_input_jitter": (0.100, "jitter of the timing pair, peak to peak"),
    "pll_jitter_tolerance": (0.500, "PLL input jitter tolerance, peak to peak"),
    "pll_phase_error": (0.100, "phase error between two outputs of one PLL"),
    "edge_skew": (0.160, "edge clock skew within a bank, tSKEW_EDGE"),
    "rgmii_valid": (1.000, "data valid before and after RXC at the pins, PHY receive delay on"),
    "rgmii_phy_window": (1.000, "PHY set-up and hold at TXC, PHY transmit delay off"),
    "delay_spread": (0.20, "DELAYG delay over process, voltage and temperature, fraction either way"),
    "board_skew": (0.100, "board skew between a clock and its data"),
    "mdio_phy_window": (10.0, "PHY set-up and hold at MDC (clause 22)"),
    "mdio_phy_delay": (300.0, "PHY output delay after MDC (clause 22)"),
    "usrmclk_delay": ((0.0, 5.0), "USRMCLK to the MCLK pin, not in the database"),
    "flash_window": (3.0, "flash set-up and hold at its clock"),
    "flash_output": (7.0, "flash output delay after the falling clock edge"),
    "phy_reset_low": (10.0, "shortest PHY reset pulse, ms"),
}


class CheckError(Exception):
    pass


# Write the routed delays of the clock source paths and the RGMII pad inputs, and the delay taps of the
# RGMII I/O cells, when nextpnr-ecp5 runs this file on a routed netlist (--run)
def write_clock_paths():
    rows = []
    for name, net in ctx.nets:  # noqa: F821
        driver = net.driver.cell
        if driver is None or name.startswith("$PACKER"):
            continue
        users = net.users
        for k in range(len(users)):
            user = users[k]
            pad_input = user.cell.name.startswith("rgmii_") and user.port == "PADDI"
            transmit_clock = user.cell.name.startswith("rgmii_tx") and user.port == "CLK"
            if user.cell.type in CLOCK_TYPES or driver.type == "EHXPLLL" or pad_input or transmit_clock:
                rows.append({"net": name, "driver": driver.name, "driver_type": driver.type,
                             "driver_port": net.driver.port, "cell": user.cell.name, "type": user.cell.type,
                             "port": user.port, "delay": ctx.getNetinfoRouteDelay(net, user) / 1000})  # noqa: F821
    delays = []
    for name, cell in ctx.cells:  # noqa: F821
        if not name.startswith("rgmii_") or cell.type not in ("IOLOGIC", "SIOLOGIC"):
            continue
        try:
            taps = int(str(cell.params["DELAY.DEL_VALUE"]), 2)
            output = str(cell.params["DELAY.OUTDEL"]) == "ENABLED"
        except (KeyError, IndexError, ValueError):
            taps, output = None, None
        delays.append({"cell": name, "taps": taps, "output": output})
    with open(os.environ["IO_BUDGET_OUT"], "w") as handle:
        json.dump({"connections": rows, "delays": delays}, handle, indent=1)
    print(f"io_budget: {len(rows)} clock source and pad input connections and {len(delays)} RGMII delay cells written")


def read_json(path, what):
    if not os.path.exists(path):
        raise CheckError(f"no {what} at {path}")
    with open(path) as handle:
        return json.load(handle)


# A list is the file of an earlier version, without the delay cells
def paths_current(path, routed):
    if not os.path.exists(path) or (os.path.exists(routed) and os.path.getmtime(path) < os.path.getmtime(routed)):
        return False
    with open(path) as handle:
        return isinstance(json.load(handle), dict)


def make_clock_paths(folder, path, lpf):
    routed = os.path.join(folder, "routed.json")
    if not os.path.exists(routed):
        raise CheckError(f"no routed netlist at {routed}")
    print(f"io_budget: reading the clock source paths and delay taps from {routed} with nextpnr-ecp5")
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--threads", "1",
               "--json", routed, "--lpf", lpf, "--run", os.path.abspath(__file__), "--log", path + ".log"]
    try:
        run = subprocess.run(command, env=dict(os.environ, IO_BUDGET_OUT=path), capture_output=True, text=True)
    except FileNotFoundError:
        raise CheckError("nextpnr-ecp5 not found")
    if run.returncode != 0 or not os.path.exists(path):
        raise CheckError(f"nextpnr-ecp5 could not write the clock source paths (exit {run.returncode}, log {path}.log)")


# Take the delay taps of the RGMII cells from the routed run, or from the RTL defaults when asked to
def rgmii_taps(delays, design_delays, rtl):
    # An output delay cell of the transmit pins shows a run of the design with the delay cells
    receive = [row["taps"] for row in delays if row["cell"].startswith(("rgmii_rx_data", "rgmii_rx_control"))]
    transmit = [row["taps"] for row in delays if row["cell"].startswith(("rgmii_tx_data", "rgmii_tx_control"))]
    clock = [row["taps"] for row in delays if row["cell"].startswith("rgmii_tx_clock")]
    outputs = [row["output"] for row in delays if row["cell"].startswith("rgmii_tx")]
    found = (len(receive) == 5 and len(transmit) == 5 and len(clock) == 1 and None not in receive + transmit + clock
             and outputs == [True] * 6)
    if found:
        if len(set(receive)) != 1 or len(set(transmit)) != 1:
            raise CheckError(f"RGMII delay taps differ between pins: receive {receive}, transmit {transmit}")
        return receive[0], transmit[0], clock[0], "routed.json"
    if not design_delays:
        raise CheckError(f"routed run has no output delay cells on the RGMII transmit pins ({len(delays)} RGMII cells read),"
                         " give --design-delays to take them from the RTL")
    if not os.path.exists(rtl):
        raise CheckError(f"no RTL at {rtl}")
    with open(rtl) as handle:
        text = handle.read()
    values = {}
    for name in ("RECEIVE_DELAY_TAPS", "TRANSMIT_CLOCK_TAPS"):
        match = re.search(r"parameter\s+int\s+" + name + r"\s*=\s*(\d+)", text)
        if not match:
            raise CheckError(f"{rtl} has no parameter {name}")
        values[name] = int(match.group(1))
    print("io_budget: RGMII delay taps taken from the RTL, not from this run")
    return values["RECEIVE_DELAY_TAPS"], 0, values["TRANSMIT_CLOCK_TAPS"], "design, RTL default"


class Figures:
    def __init__(self, report, paths, database, taps):
        self.report = report
        self.paths = paths
        self.database = database
        self.taps = taps
        self.rows = []

    # database figures, the min and max of a triple in ns
    def cell(self, key, kind, pin, to_pin=None):
        for entry in self.database.get(key, []):
            if kind == "SetupHold" and entry["type"] == kind and entry.get("pin") == pin:
                return entry["setup"][-1] / 1000, entry["hold"][-1] / 1000
            if kind == "IOPath" and entry["type"] == kind and entry.get("from_pin") == pin and entry.get("to_pin") == to_pin:
                return min(entry["rising"] + entry["falling"]) / 1000, max(entry["rising"] + entry["falling"]) / 1000
        raise CheckError(f"database has no {kind} {pin} {to_pin or ''} for {key}")

    # routed delays from the launching edge, over the endpoints that match
    def routed(self, what, match):
        delays = [endpoint["delay"] for entry in self.report["detailed_net_timings"]
                  for endpoint in entry["endpoints"] if match(entry, endpoint)]
        if not delays:
            raise CheckError(f"report.json has no endpoint for {what}")
        return min(delay[0] for delay in delays), max(delay[1] for delay in delays)

    def clock_path(self, what, match):
        delays = [row["delay"] for row in self.paths if match(row)]
        if not delays:
            raise CheckError(f"routed netlist has no connection for {what}")
        return min(delays), max(delays)

    def add(self, interface, figure, value, source):
        text = f"{value[0]:.3f} to {value[1]:.3f}" if isinstance(value, tuple) else f"{value:.3f}"
        self.rows.append((interface, figure, text, source))

    def assumed(self, interface, key):
        value, note = ASSUMED[key]
        self.add(interface, note, value, "assumed")
        return value


def pin_cell(name):
    return lambda entry, endpoint: endpoint["cell"].startswith(name)


def budgets(figures):
    margins = []
    lvds_in = "IOLOGIC:MODE=IDDRX2F"
    lvds_out = "IOLOGIC:MODE=ODDRX2F"
    lvcmos = "PIO:IOTYPE=LVCMOS33"
    bit = 1e3 / 480.96

    # hit, command and reserved lanes: eye at the IDDRX2F after the DELAYF sweep
    lane = "lanes"
    figures.add(lane, "bit period at 480.96 Mb/s", bit, "design")
    closure = figures.assumed(lane, "lane_closure")
    setup, hold = figures.cell(lvds_in, "SetupHold", "DI")
    figures.add(lane, "IDDRX2F set-up and hold at ECLK", setup + hold, "database")
    jitter = figures.assumed(lane, "edge_jitter")
    drift = figures.assumed(lane, "lane_drift")
    tap = figures.assumed(lane, "tap")
    step = 8 * tap
    eye = bit - closure
    reach = 128 * tap
    cut = max(0.0, bit + eye - reach) / 4
    figures.add(lane, "centring error, half a sweep step and half a tap", step / 2 + tap / 2, "derived")
    figures.add(lane, "centring error of an eye cut by the DELAYF range", cut, "derived")
    margin = (eye - setup - hold - jitter - drift) / 2 - step / 2 - tap / 2 - cut
    margins.append((lane, "sampling point to either eye edge", margin, "ns"))
    margins.append((lane, "DELAYF range over one bit period", reach - bit, "ns"))
    first = figures.routed("IDDRX2F outputs into the core", lambda entry, endpoint: entry["port"].startswith("RXDATA")
                           and entry["driver"].startswith(("hit_lane", "command_lane", "reserved_lane")))
    figures.add(lane, "IDDRX2F outputs to their first flip-flop", first, "report.json")
    core = 1e3 / 120.24
    margins.append((lane, "IDDRX2F outputs to the core, set-up", core - first[1] - 0.0, "ns"))

    # lane-to-lane skew against the deskew window of -72 to +11 bit periods
    cables = 48.0
    figures.add(lane, "cable skew of the hit lanes, 4 crossings, bit periods", cables, "design")
    wander = figures.assumed(lane, "lane_wander_bits")
    figures.add(lane, "arrival rounding of two lanes, bit periods", 1.3, "design")
    figures.add(lane, "right-lane gearing window, bit periods", 1.0, "design")
    margins.append((lane, "deskew, earlier than R", 72 - cables - 1.3 - 1.0, "bits"))
    margins.append((lane, "deskew, later than R", 11 - wander - 1.3, "bits"))

    # timing pair into the left PLL, and the crossing phase sample
    pair = "timing pair"
    pin = figures.clock_path("timing pair to the PLL", lambda row: row["net"].startswith("timing_clock") and row["port"] == "CLKI")
    figures.add(pair, "pin to the left PLL reference", pin, "routed.json")
    input_jitter = figures.assumed(pair, "pll_input_jitter")
    tolerance = figures.assumed(pair, "pll_jitter_tolerance")
    margins.append((pair, "PLL input jitter", tolerance - input_jitter, "ns"))
    margins.append((pair, "phase detector at 40.08 MHz over 3.125 MHz", 40.08 - 3.125, "MHz"))
    margins.append((pair, "VCO at 480.96 MHz over 400 MHz", 480.96 - 400.0, "MHz"))
    sample = figures.clock_path("crossing phase to its sample", lambda row: row["driver_port"] == "CLKOS"
                                and row["driver_type"] == "EHXPLLL" and row["type"] == "TRELLIS_FF")
    figures.add(pair, "CLKOS to the phase sample flip-flop", sample, "routed.json")
    edge = figures.clock_path("edge clock to its bank buffers", lambda row: row["type"] == "TRELLIS_ECLKBUF")
    divider = figures.clock_path("core clock into the global network", lambda row: row["driver_type"] == "CLKDIVF" and row["type"] == "DCCA")
    figures.add(pair, "ECLKSYNCB to the bank buffer and CLKDIVF to DCCA", edge[1] + divider[1], "routed.json")
    figures.add(pair, "global network of the core clock", 0.0, "routed.json, no delay in the model")
    phase = figures.assumed(pair, "pll_phase_error")
    _, sample_hold = figures.cell("SLOGICB", "SetupHold", "M1")
    shift = sample[1] - (edge[0] + divider[0])
    margins.append((pair, "phase sample to the nearest CLKOS edge", bit - abs(shift) - sample_hold - phase, "ns"))

    # output lanes: skew at the pins and the transfer from the core
    out = "output lanes"
    edge_skew = figures.assumed(out, "edge_skew")
    oddr = figures.cell(lvds_out, "IOPath", "ECLK", "IOLDO")
    pad = figures.cell("PIO:IOTYPE=LVDS", "IOPath", "PADDO", "PAD")
    figures.add(out, "ODDRX2F ECLK to output, spread", oddr[1] - oddr[0], "database")
    figures.add(out, "LVDS output buffer, spread", pad[1] - pad[0], "database")
    skew = edge_skew + oddr[1] - oddr[0] + pad[1] - pad[0]
    margins.append((out, "lane-to-lane skew under one bit period", bit - skew, "ns"))
    words = figures.routed("core to the ODDRX2F inputs", lambda entry, endpoint: endpoint["cell"].startswith("output_lane")
                           and endpoint["port"].startswith("TXDATA"))
    figures.add(out, "serializer word to the ODDRX2F inputs", words, "report.json")
    oddr_setup, _ = figures.cell(lvds_out, "SetupHold", "TXDATA0")
    margins.append((out, "ODDRX2F inputs, set-up", core - words[1] - oddr_setup, "ns"))

    # RGMII receive: clock through a PCLK pin and the global network, data through DELAYG into IDDRX1F
    rx = "RGMII receive"
    receive_taps, transmit_taps, clock_taps, tap_source = figures.taps
    valid = figures.assumed(rx, "rgmii_valid")
    buffer = figures.cell(lvcmos, "IOPath", "PAD", "PADDI")
    figures.add(rx, "LVCMOS33 input buffer", buffer, "database")
    to_global = figures.clock_path("receive clock into the global network", lambda row: row["net"].startswith("rgmii_rx_clock") and row["type"] == "DCCA")
    figures.add(rx, "receive clock pin to DCCA", to_global, "routed.json")
    figures.add(rx, "global network of the receive clock", 0.0, "routed.json, no delay in the model")
    to_cell = figures.clock_path("receive data pins to their I/O cells", lambda row: row["cell"].startswith(("rgmii_rx_data", "rgmii_rx_control"))
                                 and row["port"] == "PADDI")
    figures.add(rx, "receive data pins to their I/O cells", to_cell, "routed.json")
    tap = ASSUMED["tap"][0]
    spread = figures.assumed(rx, "delay_spread")
    figures.add(rx, f"DELAYG of the receive data, {receive_taps} taps", receive_taps * tap, tap_source)
    delay = (receive_taps * tap * (1 - spread), receive_taps * tap * (1 + spread))
    rx_setup, rx_hold = figures.cell("IOLOGIC:MODE=IDDRX1F", "SetupHold", "DI")
    figures.add(rx, "IDDRX1F set-up", rx_setup, "database")
    figures.add(rx, "IDDRX1F hold", rx_hold, "database")
    late_min = buffer[0] + to_global[0] - buffer[1] - to_cell[1] - delay[1]
    late_max = buffer[1] + to_global[1] - buffer[0] - to_cell[0] - delay[0]
    figures.add(rx, "clock after the data at the IDDRX1F, global network excluded", (late_min, late_max), "derived")
    margins.append((rx, "set-up at the IDDRX1F", valid + late_min - rx_setup, "ns"))
    margins.append((rx, "hold at the IDDRX1F", valid - late_max - rx_hold, "ns"))

    # RGMII transmit: TXC from an ODDRX1F on the data clock, delayed by DELAYG, for a PHY without transmit delay
    tx = "RGMII transmit"
    if transmit_taps != 0:
        raise CheckError(f"transmit data cells have {transmit_taps} delay taps, the budget expects 0")
    figures.add(tx, f"DELAYG of TXC, {clock_taps} taps, data at 0 taps", clock_taps * tap, tap_source)
    oddr1 = figures.cell("IOLOGIC:MODE=ODDRX1F", "IOPath", "CLK", "IOLDO")
    out_buffer = figures.cell(lvcmos, "IOPath", "PADDO", "PAD")
    figures.add(tx, "ODDRX1F and LVCMOS33 output, spread", oddr1[1] - oddr1[0] + out_buffer[1] - out_buffer[0], "database")
    clocks = {row["net"] for row in figures.paths if row["cell"].startswith("rgmii_tx") and row["port"] == "CLK"}
    if tap_source == "routed.json":
        if len(clocks) != 1:
            raise CheckError(f"TXC and the transmit data leave on different clocks: {sorted(clocks)}")
        figures.add(tx, f"TXC and data cells on one global clock ({clocks.pop()})", 0.0, "routed.json")
    else:
        figures.add(tx, "TXC and data cells on one global clock, ethernet_clock", 0.0, "design")
    board = figures.assumed(tx, "board_skew")
    window = figures.assumed(tx, "rgmii_phy_window")
    clock_delay = (clock_taps * tap * (1 - spread), clock_taps * tap * (1 + spread))
    skew = oddr1[1] - oddr1[0] + out_buffer[1] - out_buffer[0] + board
    margins.append((tx, "PHY set-up", clock_delay[0] - skew - window, "ns"))
    margins.append((tx, "PHY hold", 4.0 - clock_delay[1] - skew - window, "ns"))

    # MDIO at 2.5 MHz, driven 200 ns before MDC rises and sampled 376 ns after
    mdio = "MDIO"
    mdc = figures.routed("MDC pin", pin_cell("mdio_clock"))
    data = figures.routed("MDIO output", lambda entry, endpoint: endpoint["cell"].startswith("mdio_data") and endpoint["port"] == "I")
    back = figures.routed("MDIO input", lambda entry, endpoint: entry["driver"].startswith("mdio_data") and entry["port"] == "O")
    figures.add(mdio, "MDC register to its pin buffer", mdc, "report.json")
    figures.add(mdio, "MDIO register to its pin buffer", data, "report.json")
    figures.add(mdio, "MDIO pin buffer to its first flip-flop", back, "report.json")
    phy_window = figures.assumed(mdio, "mdio_phy_window")
    phy_delay = figures.assumed(mdio, "mdio_phy_delay")
    pin_skew = max(abs(mdc[1] - data[0]), abs(data[1] - mdc[0])) + out_buffer[1] - out_buffer[0]
    margins.append((mdio, "PHY set-up and hold", 200.0 - pin_skew - phy_window, "ns"))
    read_path = mdc[1] + out_buffer[1] + buffer[1] + back[1]
    margins.append((mdio, "read data before the sample", 376.0 - phy_delay - read_path, "ns"))
    margins.append((mdio, "read data after the sample", 400.0 - 376.0 - (mdc[1] - mdc[0]) - (out_buffer[1] - out_buffer[0]), "ns"))

    # Quad-SPI flash at half the monitor clock through USRMCLK, OSCG 15% fast
    flash = "Quad-SPI flash"
    half = 1e3 / 44.6
    figures.add(flash, "half period of the flash clock", half, "design")
    clock = figures.routed("flash clock to USRMCLK", lambda entry, endpoint: endpoint["cell"].startswith("flash.clock_cell"))
    outputs = figures.routed("flash outputs", lambda entry, endpoint: endpoint["cell"].startswith(("flash_data", "flash_select_n"))
                             and endpoint["port"] in ("I", "T"))
    inputs = figures.routed("flash inputs", lambda entry, endpoint: entry["driver"].startswith("flash_data") and entry["port"] == "O")
    figures.add(flash, "flash clock register to USRMCLK", clock, "report.json")
    figures.add(flash, "select and data registers to their pin buffers", outputs, "report.json")
    figures.add(flash, "data pin buffers to their first flip-flop", inputs, "report.json")
    mclk_min, mclk_max = ASSUMED["usrmclk_delay"][0]
    figures.add(flash, ASSUMED["usrmclk_delay"][1], (mclk_min, mclk_max), "assumed")
    flash_window = figures.assumed(flash, "flash_window")
    flash_output = figures.assumed(flash, "flash_output")
    rise_min = half + clock[0] + mclk_min
    rise_max = half + clock[1] + mclk_max
    margins.append((flash, "flash set-up", rise_min - (outputs[1] + out_buffer[1]) - flash_window, "ns"))
    margins.append((flash, "flash hold", 2 * half + outputs[0] + out_buffer[0] - rise_max - flash_window, "ns"))
    arrival = clock[1] + mclk_max + flash_output + buffer[1] + inputs[1]
    margins.append((flash, "read data before the sample", 2 * half - arrival, "ns"))

    # PHY reset and reconfiguration request
    static = "phy_reset_n, reconfigure_n"
    low = 2 ** 19 / 44.6e3
    figures.add(static, "phy_reset_n low, 2^19 monitor cycles at 44.6 MHz, ms", low, "design")
    reset_low = figures.assumed(static, "phy_reset_low")
    margins.append((static, "phy_reset_n low time", low - reset_low, "ms"))
    request = 2 ** 16 / 44.6e3
    figures.add(static, "REBOOT response to reconfigure_n low, 2^16 monitor cycles, ms", request, "design")
    margins.append((static, "reconfigure_n after the REBOOT response", request, "ms"))
    return margins


def main():
    parser = argparse.ArgumentParser(description="Timing budgets of the external interfaces from a routed nextpnr-ecp5 run")
    parser.add_argument("folder", help="run folder with report.json and routed.json")
    parser.add_argument("--paths", help="clock source path file, written from routed.json when absent or older")
    parser.add_argument("--lpf", default="constraints/sl_top.lpf")
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--design-delays", action="store_true",
                        help="take the RGMII delay taps from the RTL when the run predates the delay cells")
    parser.add_argument("--rtl", default="rtl/sl_ethernet.sv")
    arguments = parser.parse_args()
    paths = arguments.paths or os.path.join(arguments.folder, "clock_paths.json")
    routed = os.path.join(arguments.folder, "routed.json")
    try:
        if not paths_current(paths, routed):
            make_clock_paths(arguments.folder, paths, arguments.lpf)
        report = read_json(os.path.join(arguments.folder, "report.json"), "report")
        if "detailed_net_timings" not in report:
            raise CheckError("report has no detailed_net_timings section")
        recorded = read_json(paths, "clock source paths")
        if not isinstance(recorded, dict) or "connections" not in recorded or "delays" not in recorded:
            raise CheckError(f"{paths} has no connections and delays sections")
        taps = rgmii_taps(recorded["delays"], arguments.design_delays, arguments.rtl)
        figures = Figures(report, recorded["connections"], read_json(arguments.database, "Trellis timing database"), taps)
        margins = budgets(figures)
    except CheckError as error:
        print("io_budget: " + str(error))
        sys.exit(1)

    print(f"{'Interface':28s} {'Figure':64s} {'Value':>16s}  Source")
    for interface, figure, value, source in figures.rows:
        print(f"{interface:28s} {figure:64s} {value:>16s}  {source}")
    print()
    print(f"{'Interface':28s} {'Budget':48s} {'Margin':>10s}  Result")
    short = 0
    for interface, budget, margin, unit in margins:
        enough = margin >= RESOLUTION_NS if unit == "ns" else margin > 0
        result = "margin" if enough else "NO MARGIN"
        short += not enough
        print(f"{interface:28s} {budget:48s} {margin:8.3f} {unit:4s} {result}")
    print()
    print("io_budget: " + ("every budget has margin" if short == 0 else f"{short} budget(s) without margin"))
    sys.exit(0 if short == 0 else 2)


if "ctx" in globals():
    write_clock_paths()
elif __name__ == "__main__":
    main()
