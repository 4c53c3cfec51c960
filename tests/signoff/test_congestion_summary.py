# ===========================================================================
# test_congestion_summary.py
# Router2 heat maps summed by unit
# ===========================================================================
import sys

from conftest import ROOT, run

SCRIPT = ROOT / "scripts" / "congestion_summary.py"


def write_maps(folder, nets):
    (folder / "heat_congestion_by_net_3.csv").write_text(nets)
    (folder / "heat_congestion_by_coordinate_3.csv").write_text("1,2,\n3,4,\n")


def test_nets_fold_into_units(tmp_path):
    write_maps(tmp_path, "u_pdg.lanes[0].trackers[3].sum_LUT4_Z[2],5\n"
                         "u_pdg.lanes[1].trackers[9].head,7\n"
                         "u_das.read_pair[4],2\n")
    result = run([sys.executable, str(SCRIPT), str(tmp_path), "--depth", "2", "--block", "2"])
    assert result.returncode == 0, result.stderr
    assert "Iteration 3, 14 congestion units" in result.stdout
    assert "      12  85.7%  u_pdg.lanes[*]" in result.stdout
    assert result.stdout.rstrip().endswith("10")


def test_unparsed_line_fails(tmp_path):
    write_maps(tmp_path, "u_pdg.head,7\nnot a count line\n")
    result = run([sys.executable, str(SCRIPT), str(tmp_path)])
    assert result.returncode != 0


def test_folder_without_maps_fails(tmp_path):
    result = run([sys.executable, str(SCRIPT), str(tmp_path)])
    assert result.returncode != 0
