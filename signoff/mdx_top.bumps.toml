# Supply bumps of mdx_top, written by scripts/gen_bumps.tcl from the floorplan; do not edit
[power]
sources.VDD = [
  ["M9", 12.800, 14.600],
  ["M9", 12.800, 21.600],
  ["M9", 12.800, 28.600],
  ["M9", 12.800, 57.800],
  ["M9", 12.800, 64.800],
  ["M9", 12.800, 71.800],
  ["M9", 12.800, 101.000],
  ["M9", 12.800, 108.000],
  ["M9", 12.800, 115.000],
  ["M9", 12.800, 144.200],
  ["M9", 12.800, 151.200],
  ["M9", 12.800, 158.200],
  ["M9", 12.800, 187.400],
  ["M9", 12.800, 194.400],
  ["M9", 12.800, 201.400],
  ["M9", 56.000, 14.600],
  ["M9", 56.000, 21.600],
  ["M9", 56.000, 28.600],
  ["M9", 56.000, 57.800],
  ["M9", 56.000, 64.800],
  ["M9", 56.000, 71.800],
  ["M9", 56.000, 101.000],
  ["M9", 56.000, 108.000],
  ["M9", 56.000, 115.000],
  ["M9", 56.000, 144.200],
  ["M9", 56.000, 151.200],
  ["M9", 56.000, 158.200],
  ["M9", 56.000, 187.400],
  ["M9", 56.000, 194.400],
  ["M9", 56.000, 201.400],
  ["M9", 99.200, 14.600],
  ["M9", 99.200, 21.600],
  ["M9", 99.200, 28.600],
  ["M9", 99.200, 57.800],
  ["M9", 99.200, 64.800],
  ["M9", 99.200, 71.800],
  ["M9", 99.200, 101.000],
  ["M9", 99.200, 108.000],
  ["M9", 99.200, 115.000],
  ["M9", 99.200, 144.200],
  ["M9", 99.200, 151.200],
  ["M9", 99.200, 158.200],
  ["M9", 99.200, 187.400],
  ["M9", 99.200, 194.400],
  ["M9", 99.200, 201.400],
  ["M9", 142.400, 14.600],
  ["M9", 142.400, 21.600],
  ["M9", 142.400, 28.600],
  ["M9", 142.400, 57.800],
  ["M9", 142.400, 64.800],
  ["M9", 142.400, 71.800],
  ["M9", 142.400, 101.000],
  ["M9", 142.400, 108.000],
  ["M9", 142.400, 115.000],
  ["M9", 142.400, 144.200],
  ["M9", 142.400, 151.200],
  ["M9", 142.400, 158.200],
  ["M9", 142.400, 187.400],
  ["M9", 142.400, 194.400],
  ["M9", 142.400, 201.400],
  ["M9", 185.600, 14.600],
  ["M9", 185.600, 21.600],
  ["M9", 185.600, 28.600],
  ["M9", 185.600, 57.800],
  ["M9", 185.600, 64.800],
  ["M9", 185.600, 71.800],
  ["M9", 185.600, 101.000],
  ["M9", 185.600, 108.000],
  ["M9", 185.600, 115.000],
  ["M9", 185.600, 144.200],
  ["M9", 185.600, 151.200],
  ["M9", 185.600, 158.200],
  ["M9", 185.600, 187.400],
  ["M9", 185.600, 194.400],
  ["M9", 185.600, 201.400],
  ["M9", 228.800, 14.600],
  ["M9", 228.800, 21.600],
  ["M9", 228.800, 28.600],
  ["M9", 228.800, 57.800],
  ["M9", 228.800, 64.800],
  ["M9", 228.800, 71.800],
  ["M9", 228.800, 101.000],
  ["M9", 228.800, 108.000],
  ["M9", 228.800, 115.000],
  ["M9", 228.800, 144.200],
  ["M9", 228.800, 151.200],
  ["M9", 228.800, 158.200],
  ["M9", 228.800, 187.400],
  ["M9", 228.800, 194.400],
  ["M9", 228.800, 201.400],
  ["M9", 272.000, 14.600],
  ["M9", 272.000, 21.600],
  ["M9", 272.000, 28.600],
  ["M9", 272.000, 57.800],
  ["M9", 272.000, 64.800],
  ["M9", 272.000, 71.800],
  ["M9", 272.000, 101.000],
  ["M9", 272.000, 108.000],
  ["M9", 272.000, 115.000],
  ["M9", 272.000, 144.200],
  ["M9", 272.000, 151.200],
  ["M9", 272.000, 158.200],
  ["M9", 272.000, 187.400],
  ["M9", 272.000, 194.400],
  ["M9", 272.000, 201.400],
  ["M9", 315.200, 14.600],
  ["M9", 315.200, 21.600],
  ["M9", 315.200, 28.600],
  ["M9", 315.200, 57.800],
  ["M9", 315.200, 64.800],
  ["M9", 315.200, 71.800],
  ["M9", 315.200, 101.000],
  ["M9", 315.200, 108.000],
  ["M9", 315.200, 115.000],
  ["M9", 315.200, 144.200],
  ["M9", 315.200, 151.200],
  ["M9", 315.200, 158.200],
  ["M9", 315.200, 187.400],
  ["M9", 315.200, 194.400],
  ["M9", 315.200, 201.400],
  ["M9", 358.400, 14.600],
  ["M9", 358.400, 21.600],
  ["M9", 358.400, 28.600],
  ["M9", 358.400, 57.800],
  ["M9", 358.400, 64.800],
  ["M9", 358.400, 71.800],
  ["M9", 358.400, 101.000],
  ["M9", 358.400, 108.000],
  ["M9", 358.400, 115.000],
  ["M9", 358.400, 144.200],
  ["M9", 358.400, 151.200],
  ["M9", 358.400, 158.200],
  ["M9", 358.400, 187.400],
  ["M9", 358.400, 194.400],
  ["M9", 358.400, 201.400],
  ["M9", 401.600, 14.600],
  ["M9", 401.600, 21.600],
  ["M9", 401.600, 28.600],
  ["M9", 401.600, 57.800],
  ["M9", 401.600, 64.800],
  ["M9", 401.600, 71.800],
  ["M9", 401.600, 101.000],
  ["M9", 401.600, 108.000],
  ["M9", 401.600, 115.000],
  ["M9", 401.600, 144.200],
  ["M9", 401.600, 151.200],
  ["M9", 401.600, 158.200],
  ["M9", 401.600, 187.400],
  ["M9", 401.600, 194.400],
  ["M9", 401.600, 201.400],
  ["M9", 444.800, 14.600],
  ["M9", 444.800, 21.600],
  ["M9", 444.800, 28.600],
  ["M9", 444.800, 57.800],
  ["M9", 444.800, 64.800],
  ["M9", 444.800, 71.800],
  ["M9", 444.800, 101.000],
  ["M9", 444.800, 108.000],
  ["M9", 444.800, 115.000],
  ["M9", 444.800, 144.200],
  ["M9", 444.800, 151.200],
  ["M9", 444.800, 158.200],
  ["M9", 444.800, 187.400],
  ["M9", 444.800, 194.400],
  ["M9", 444.800, 201.400],
  ["M9", 488.000, 14.600],
  ["M9", 488.000, 21.600],
  ["M9", 488.000, 28.600],
  ["M9", 488.000, 57.800],
  ["M9", 488.000, 64.800],
  ["M9", 488.000, 71.800],
  ["M9", 488.000, 101.000],
  ["M9", 488.000, 108.000],
  ["M9", 488.000, 115.000],
  ["M9", 488.000, 144.200],
  ["M9", 488.000, 151.200],
  ["M9", 488.000, 158.200],
  ["M9", 488.000, 187.400],
  ["M9", 488.000, 194.400],
  ["M9", 488.000, 201.400],
  ["M9", 531.200, 14.600],
  ["M9", 531.200, 21.600],
  ["M9", 531.200, 28.600],
  ["M9", 531.200, 57.800],
  ["M9", 531.200, 64.800],
  ["M9", 531.200, 71.800],
  ["M9", 531.200, 101.000],
  ["M9", 531.200, 108.000],
  ["M9", 531.200, 115.000],
  ["M9", 531.200, 144.200],
  ["M9", 531.200, 151.200],
  ["M9", 531.200, 158.200],
  ["M9", 531.200, 187.400],
  ["M9", 531.200, 194.400],
  ["M9", 531.200, 201.400],
  ["M9", 574.400, 14.600],
  ["M9", 574.400, 21.600],
  ["M9", 574.400, 28.600],
  ["M9", 574.400, 57.800],
  ["M9", 574.400, 64.800],
  ["M9", 574.400, 71.800],
  ["M9", 574.400, 101.000],
  ["M9", 574.400, 108.000],
  ["M9", 574.400, 115.000],
  ["M9", 574.400, 144.200],
  ["M9", 574.400, 151.200],
  ["M9", 574.400, 158.200],
  ["M9", 574.400, 187.400],
  ["M9", 574.400, 194.400],
  ["M9", 574.400, 201.400],
  ["M9", 617.600, 14.600],
  ["M9", 617.600, 21.600],
  ["M9", 617.600, 28.600],
  ["M9", 617.600, 57.800],
  ["M9", 617.600, 64.800],
  ["M9", 617.600, 71.800],
  ["M9", 617.600, 101.000],
  ["M9", 617.600, 108.000],
  ["M9", 617.600, 115.000],
  ["M9", 617.600, 144.200],
  ["M9", 617.600, 151.200],
  ["M9", 617.600, 158.200],
  ["M9", 617.600, 187.400],
  ["M9", 617.600, 194.400],
  ["M9", 617.600, 201.400],
  ["M9", 660.800, 14.600],
  ["M9", 660.800, 21.600],
  ["M9", 660.800, 28.600],
  ["M9", 660.800, 57.800],
  ["M9", 660.800, 64.800],
  ["M9", 660.800, 71.800],
  ["M9", 660.800, 101.000],
  ["M9", 660.800, 108.000],
  ["M9", 660.800, 115.000],
  ["M9", 660.800, 144.200],
  ["M9", 660.800, 151.200],
  ["M9", 660.800, 158.200],
  ["M9", 660.800, 187.400],
  ["M9", 660.800, 194.400],
  ["M9", 660.800, 201.400],
  ["M9", 704.000, 14.600],
  ["M9", 704.000, 21.600],
  ["M9", 704.000, 28.600],
  ["M9", 704.000, 57.800],
  ["M9", 704.000, 64.800],
  ["M9", 704.000, 71.800],
  ["M9", 704.000, 101.000],
  ["M9", 704.000, 108.000],
  ["M9", 704.000, 115.000],
  ["M9", 704.000, 144.200],
  ["M9", 704.000, 151.200],
  ["M9", 704.000, 158.200],
  ["M9", 704.000, 187.400],
  ["M9", 704.000, 194.400],
  ["M9", 704.000, 201.400],
  ["M9", 747.200, 14.600],
  ["M9", 747.200, 21.600],
  ["M9", 747.200, 28.600],
  ["M9", 747.200, 57.800],
  ["M9", 747.200, 64.800],
  ["M9", 747.200, 71.800],
  ["M9", 747.200, 101.000],
  ["M9", 747.200, 108.000],
  ["M9", 747.200, 115.000],
  ["M9", 747.200, 144.200],
  ["M9", 747.200, 151.200],
  ["M9", 747.200, 158.200],
  ["M9", 747.200, 187.400],
  ["M9", 747.200, 194.400],
  ["M9", 747.200, 201.400],
  ["M9", 790.400, 14.600],
  ["M9", 790.400, 21.600],
  ["M9", 790.400, 28.600],
  ["M9", 790.400, 57.800],
  ["M9", 790.400, 64.800],
  ["M9", 790.400, 71.800],
  ["M9", 790.400, 101.000],
  ["M9", 790.400, 108.000],
  ["M9", 790.400, 115.000],
  ["M9", 790.400, 144.200],
  ["M9", 790.400, 151.200],
  ["M9", 790.400, 158.200],
  ["M9", 790.400, 187.400],
  ["M9", 790.400, 194.400],
  ["M9", 790.400, 201.400],
  ["M9", 833.600, 14.600],
  ["M9", 833.600, 21.600],
  ["M9", 833.600, 28.600],
  ["M9", 833.600, 57.800],
  ["M9", 833.600, 64.800],
  ["M9", 833.600, 71.800],
  ["M9", 833.600, 101.000],
  ["M9", 833.600, 108.000],
  ["M9", 833.600, 115.000],
  ["M9", 833.600, 144.200],
  ["M9", 833.600, 151.200],
  ["M9", 833.600, 158.200],
  ["M9", 833.600, 187.400],
  ["M9", 833.600, 194.400],
  ["M9", 833.600, 201.400],
  ["M9", 876.800, 14.600],
  ["M9", 876.800, 21.600],
  ["M9", 876.800, 28.600],
  ["M9", 876.800, 57.800],
  ["M9", 876.800, 64.800],
  ["M9", 876.800, 71.800],
  ["M9", 876.800, 101.000],
  ["M9", 876.800, 108.000],
  ["M9", 876.800, 115.000],
  ["M9", 876.800, 144.200],
  ["M9", 876.800, 151.200],
  ["M9", 876.800, 158.200],
  ["M9", 876.800, 187.400],
  ["M9", 876.800, 194.400],
  ["M9", 876.800, 201.400]
]
sources.VSS = [
  ["M9", 32.400, 36.200],
  ["M9", 32.400, 43.200],
  ["M9", 32.400, 50.200],
  ["M9", 32.400, 79.400],
  ["M9", 32.400, 86.400],
  ["M9", 32.400, 93.400],
  ["M9", 32.400, 122.600],
  ["M9", 32.400, 129.600],
  ["M9", 32.400, 136.600],
  ["M9", 32.400, 165.800],
  ["M9", 32.400, 172.800],
  ["M9", 32.400, 179.800],
  ["M9", 75.600, 36.200],
  ["M9", 75.600, 43.200],
  ["M9", 75.600, 50.200],
  ["M9", 75.600, 79.400],
  ["M9", 75.600, 86.400],
  ["M9", 75.600, 93.400],
  ["M9", 75.600, 122.600],
  ["M9", 75.600, 129.600],
  ["M9", 75.600, 136.600],
  ["M9", 75.600, 165.800],
  ["M9", 75.600, 172.800],
  ["M9", 75.600, 179.800],
  ["M9", 118.800, 36.200],
  ["M9", 118.800, 43.200],
  ["M9", 118.800, 50.200],
  ["M9", 118.800, 79.400],
  ["M9", 118.800, 86.400],
  ["M9", 118.800, 93.400],
  ["M9", 118.800, 122.600],
  ["M9", 118.800, 129.600],
  ["M9", 118.800, 136.600],
  ["M9", 118.800, 165.800],
  ["M9", 118.800, 172.800],
  ["M9", 118.800, 179.800],
  ["M9", 162.000, 36.200],
  ["M9", 162.000, 43.200],
  ["M9", 162.000, 50.200],
  ["M9", 162.000, 79.400],
  ["M9", 162.000, 86.400],
  ["M9", 162.000, 93.400],
  ["M9", 162.000, 122.600],
  ["M9", 162.000, 129.600],
  ["M9", 162.000, 136.600],
  ["M9", 162.000, 165.800],
  ["M9", 162.000, 172.800],
  ["M9", 162.000, 179.800],
  ["M9", 205.200, 36.200],
  ["M9", 205.200, 43.200],
  ["M9", 205.200, 50.200],
  ["M9", 205.200, 79.400],
  ["M9", 205.200, 86.400],
  ["M9", 205.200, 93.400],
  ["M9", 205.200, 122.600],
  ["M9", 205.200, 129.600],
  ["M9", 205.200, 136.600],
  ["M9", 205.200, 165.800],
  ["M9", 205.200, 172.800],
  ["M9", 205.200, 179.800],
  ["M9", 248.400, 36.200],
  ["M9", 248.400, 43.200],
  ["M9", 248.400, 50.200],
  ["M9", 248.400, 79.400],
  ["M9", 248.400, 86.400],
  ["M9", 248.400, 93.400],
  ["M9", 248.400, 122.600],
  ["M9", 248.400, 129.600],
  ["M9", 248.400, 136.600],
  ["M9", 248.400, 165.800],
  ["M9", 248.400, 172.800],
  ["M9", 248.400, 179.800],
  ["M9", 291.600, 36.200],
  ["M9", 291.600, 43.200],
  ["M9", 291.600, 50.200],
  ["M9", 291.600, 79.400],
  ["M9", 291.600, 86.400],
  ["M9", 291.600, 93.400],
  ["M9", 291.600, 122.600],
  ["M9", 291.600, 129.600],
  ["M9", 291.600, 136.600],
  ["M9", 291.600, 165.800],
  ["M9", 291.600, 172.800],
  ["M9", 291.600, 179.800],
  ["M9", 334.800, 36.200],
  ["M9", 334.800, 43.200],
  ["M9", 334.800, 50.200],
  ["M9", 334.800, 79.400],
  ["M9", 334.800, 86.400],
  ["M9", 334.800, 93.400],
  ["M9", 334.800, 122.600],
  ["M9", 334.800, 129.600],
  ["M9", 334.800, 136.600],
  ["M9", 334.800, 165.800],
  ["M9", 334.800, 172.800],
  ["M9", 334.800, 179.800],
  ["M9", 378.000, 36.200],
  ["M9", 378.000, 43.200],
  ["M9", 378.000, 50.200],
  ["M9", 378.000, 79.400],
  ["M9", 378.000, 86.400],
  ["M9", 378.000, 93.400],
  ["M9", 378.000, 122.600],
  ["M9", 378.000, 129.600],
  ["M9", 378.000, 136.600],
  ["M9", 378.000, 165.800],
  ["M9", 378.000, 172.800],
  ["M9", 378.000, 179.800],
  ["M9", 421.200, 36.200],
  ["M9", 421.200, 43.200],
  ["M9", 421.200, 50.200],
  ["M9", 421.200, 79.400],
  ["M9", 421.200, 86.400],
  ["M9", 421.200, 93.400],
  ["M9", 421.200, 122.600],
  ["M9", 421.200, 129.600],
  ["M9", 421.200, 136.600],
  ["M9", 421.200, 165.800],
  ["M9", 421.200, 172.800],
  ["M9", 421.200, 179.800],
  ["M9", 464.400, 36.200],
  ["M9", 464.400, 43.200],
  ["M9", 464.400, 50.200],
  ["M9", 464.400, 79.400],
  ["M9", 464.400, 86.400],
  ["M9", 464.400, 93.400],
  ["M9", 464.400, 122.600],
  ["M9", 464.400, 129.600],
  ["M9", 464.400, 136.600],
  ["M9", 464.400, 165.800],
  ["M9", 464.400, 172.800],
  ["M9", 464.400, 179.800],
  ["M9", 507.600, 36.200],
  ["M9", 507.600, 43.200],
  ["M9", 507.600, 50.200],
  ["M9", 507.600, 79.400],
  ["M9", 507.600, 86.400],
  ["M9", 507.600, 93.400],
  ["M9", 507.600, 122.600],
  ["M9", 507.600, 129.600],
  ["M9", 507.600, 136.600],
  ["M9", 507.600, 165.800],
  ["M9", 507.600, 172.800],
  ["M9", 507.600, 179.800],
  ["M9", 550.800, 36.200],
  ["M9", 550.800, 43.200],
  ["M9", 550.800, 50.200],
  ["M9", 550.800, 79.400],
  ["M9", 550.800, 86.400],
  ["M9", 550.800, 93.400],
  ["M9", 550.800, 122.600],
  ["M9", 550.800, 129.600],
  ["M9", 550.800, 136.600],
  ["M9", 550.800, 165.800],
  ["M9", 550.800, 172.800],
  ["M9", 550.800, 179.800],
  ["M9", 594.000, 36.200],
  ["M9", 594.000, 43.200],
  ["M9", 594.000, 50.200],
  ["M9", 594.000, 79.400],
  ["M9", 594.000, 86.400],
  ["M9", 594.000, 93.400],
  ["M9", 594.000, 122.600],
  ["M9", 594.000, 129.600],
  ["M9", 594.000, 136.600],
  ["M9", 594.000, 165.800],
  ["M9", 594.000, 172.800],
  ["M9", 594.000, 179.800],
  ["M9", 637.200, 36.200],
  ["M9", 637.200, 43.200],
  ["M9", 637.200, 50.200],
  ["M9", 637.200, 79.400],
  ["M9", 637.200, 86.400],
  ["M9", 637.200, 93.400],
  ["M9", 637.200, 122.600],
  ["M9", 637.200, 129.600],
  ["M9", 637.200, 136.600],
  ["M9", 637.200, 165.800],
  ["M9", 637.200, 172.800],
  ["M9", 637.200, 179.800],
  ["M9", 680.400, 36.200],
  ["M9", 680.400, 43.200],
  ["M9", 680.400, 50.200],
  ["M9", 680.400, 79.400],
  ["M9", 680.400, 86.400],
  ["M9", 680.400, 93.400],
  ["M9", 680.400, 122.600],
  ["M9", 680.400, 129.600],
  ["M9", 680.400, 136.600],
  ["M9", 680.400, 165.800],
  ["M9", 680.400, 172.800],
  ["M9", 680.400, 179.800],
  ["M9", 723.600, 36.200],
  ["M9", 723.600, 43.200],
  ["M9", 723.600, 50.200],
  ["M9", 723.600, 79.400],
  ["M9", 723.600, 86.400],
  ["M9", 723.600, 93.400],
  ["M9", 723.600, 122.600],
  ["M9", 723.600, 129.600],
  ["M9", 723.600, 136.600],
  ["M9", 723.600, 165.800],
  ["M9", 723.600, 172.800],
  ["M9", 723.600, 179.800],
  ["M9", 766.800, 36.200],
  ["M9", 766.800, 43.200],
  ["M9", 766.800, 50.200],
  ["M9", 766.800, 79.400],
  ["M9", 766.800, 86.400],
  ["M9", 766.800, 93.400],
  ["M9", 766.800, 122.600],
  ["M9", 766.800, 129.600],
  ["M9", 766.800, 136.600],
  ["M9", 766.800, 165.800],
  ["M9", 766.800, 172.800],
  ["M9", 766.800, 179.800],
  ["M9", 810.000, 36.200],
  ["M9", 810.000, 43.200],
  ["M9", 810.000, 50.200],
  ["M9", 810.000, 79.400],
  ["M9", 810.000, 86.400],
  ["M9", 810.000, 93.400],
  ["M9", 810.000, 122.600],
  ["M9", 810.000, 129.600],
  ["M9", 810.000, 136.600],
  ["M9", 810.000, 165.800],
  ["M9", 810.000, 172.800],
  ["M9", 810.000, 179.800],
  ["M9", 853.200, 36.200],
  ["M9", 853.200, 43.200],
  ["M9", 853.200, 50.200],
  ["M9", 853.200, 79.400],
  ["M9", 853.200, 86.400],
  ["M9", 853.200, 93.400],
  ["M9", 853.200, 122.600],
  ["M9", 853.200, 129.600],
  ["M9", 853.200, 136.600],
  ["M9", 853.200, 165.800],
  ["M9", 853.200, 172.800],
  ["M9", 853.200, 179.800],
  ["M9", 896.400, 36.200],
  ["M9", 896.400, 43.200],
  ["M9", 896.400, 50.200],
  ["M9", 896.400, 79.400],
  ["M9", 896.400, 86.400],
  ["M9", 896.400, 93.400],
  ["M9", 896.400, 122.600],
  ["M9", 896.400, 129.600],
  ["M9", 896.400, 136.600],
  ["M9", 896.400, 165.800],
  ["M9", 896.400, 172.800],
  ["M9", 896.400, 179.800]
]
