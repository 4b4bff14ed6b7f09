# Generated from build/nadir_emt/power_sources.toml (flow/pdn.tcl) by 'make power-sources'
[power]
sources.VDD = [
  ["M9", 150.350, 78.560],
  ["M9", 150.350, 81.560],
  ["M9", 150.350, 84.560],
  ["M9", 150.350, 87.560],
  ["M9", 150.350, 90.560],
  ["M9", 142.017, 78.560],
  ["M9", 142.017, 81.560],
  ["M9", 142.017, 84.560],
  ["M9", 142.017, 87.560],
  ["M9", 142.017, 90.560],
  ["M9", 100.352, 128.560],
  ["M9", 100.352, 131.560],
  ["M9", 100.352, 134.560],
  ["M9", 100.352, 137.560],
  ["M9", 100.352, 140.560],
  ["M9", 92.019, 128.560],
  ["M9", 92.019, 131.560],
  ["M9", 92.019, 134.560],
  ["M9", 92.019, 137.560],
  ["M9", 92.019, 140.560],
  ["M9", 100.352, 28.560],
  ["M9", 100.352, 31.560],
  ["M9", 100.352, 34.560],
  ["M9", 100.352, 37.560],
  ["M9", 100.352, 40.560],
  ["M9", 92.019, 28.560],
  ["M9", 92.019, 31.560],
  ["M9", 92.019, 34.560],
  ["M9", 92.019, 37.560],
  ["M9", 92.019, 40.560],
  ["M9", 50.354, 178.560],
  ["M9", 50.354, 181.560],
  ["M9", 50.354, 184.560],
  ["M9", 50.354, 187.560],
  ["M9", 50.354, 190.560],
  ["M9", 42.021, 178.560],
  ["M9", 42.021, 181.560],
  ["M9", 42.021, 184.560],
  ["M9", 42.021, 187.560],
  ["M9", 42.021, 190.560],
  ["M9", 50.354, 78.560],
  ["M9", 50.354, 81.560],
  ["M9", 50.354, 84.560],
  ["M9", 50.354, 87.560],
  ["M9", 50.354, 90.560],
  ["M9", 42.021, 78.560],
  ["M9", 42.021, 81.560],
  ["M9", 42.021, 84.560],
  ["M9", 42.021, 87.560],
  ["M9", 42.021, 90.560]
]
sources.VSS = [
  ["M9", 154.516, 128.560],
  ["M9", 154.516, 131.560],
  ["M9", 154.516, 134.560],
  ["M9", 154.516, 137.560],
  ["M9", 154.516, 140.560],
  ["M9", 146.183, 128.560],
  ["M9", 146.183, 131.560],
  ["M9", 146.183, 134.560],
  ["M9", 146.183, 137.560],
  ["M9", 146.183, 140.560],
  ["M9", 154.516, 28.560],
  ["M9", 154.516, 31.560],
  ["M9", 154.516, 34.560],
  ["M9", 154.516, 37.560],
  ["M9", 154.516, 40.560],
  ["M9", 146.183, 28.560],
  ["M9", 146.183, 31.560],
  ["M9", 146.183, 34.560],
  ["M9", 146.183, 37.560],
  ["M9", 146.183, 40.560],
  ["M9", 104.518, 178.560],
  ["M9", 104.518, 181.560],
  ["M9", 104.518, 184.560],
  ["M9", 104.518, 187.560],
  ["M9", 104.518, 190.560],
  ["M9", 96.185, 178.560],
  ["M9", 96.185, 181.560],
  ["M9", 96.185, 184.560],
  ["M9", 96.185, 187.560],
  ["M9", 96.185, 190.560],
  ["M9", 104.518, 78.560],
  ["M9", 104.518, 81.560],
  ["M9", 104.518, 84.560],
  ["M9", 104.518, 87.560],
  ["M9", 104.518, 90.560],
  ["M9", 96.185, 78.560],
  ["M9", 96.185, 81.560],
  ["M9", 96.185, 84.560],
  ["M9", 96.185, 87.560],
  ["M9", 96.185, 90.560],
  ["M9", 54.520, 128.560],
  ["M9", 54.520, 131.560],
  ["M9", 54.520, 134.560],
  ["M9", 54.520, 137.560],
  ["M9", 54.520, 140.560],
  ["M9", 46.187, 128.560],
  ["M9", 46.187, 131.560],
  ["M9", 46.187, 134.560],
  ["M9", 46.187, 137.560],
  ["M9", 46.187, 140.560],
  ["M9", 54.520, 28.560],
  ["M9", 54.520, 31.560],
  ["M9", 54.520, 34.560],
  ["M9", 54.520, 37.560],
  ["M9", 54.520, 40.560],
  ["M9", 46.187, 28.560],
  ["M9", 46.187, 31.560],
  ["M9", 46.187, 34.560],
  ["M9", 46.187, 37.560],
  ["M9", 46.187, 40.560]
]
