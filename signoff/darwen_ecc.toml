include = "signoff/darwen_ecc.limits.toml"
design = "designs/darwen_ecc.json"
patience = 4

[files]
synth = "build/darwen_ecc/synth/darwen_ecc.v"
odb = "build/darwen_ecc/final.odb"
gds = "build/darwen_ecc/final.gds"

# Bumps of the top grid: a 16 um pad every 50 um on each rail's M9 straps,
# each given as five points along the strap under the pad. The power stage
# writes them to build/darwen_ecc/power_sources.toml, from which they are
# copied here, and the final stage checks them against the built straps.
[power]
sources.VDD = [
    ["M9", 49.20, 42.00], ["M9", 49.20, 46.00], ["M9", 49.20, 50.00], ["M9", 49.20, 54.00], ["M9", 49.20, 58.00],
    ["M9", 49.20, 92.00], ["M9", 49.20, 96.00], ["M9", 49.20, 100.00], ["M9", 49.20, 104.00], ["M9", 49.20, 108.00],
    ["M9", 49.20, 142.00], ["M9", 49.20, 146.00], ["M9", 49.20, 150.00], ["M9", 49.20, 154.00], ["M9", 49.20, 158.00],
    ["M9", 49.20, 192.00], ["M9", 49.20, 196.00], ["M9", 49.20, 200.00], ["M9", 49.20, 204.00], ["M9", 49.20, 208.00],
    ["M9", 99.20, 42.00], ["M9", 99.20, 46.00], ["M9", 99.20, 50.00], ["M9", 99.20, 54.00], ["M9", 99.20, 58.00],
    ["M9", 99.20, 92.00], ["M9", 99.20, 96.00], ["M9", 99.20, 100.00], ["M9", 99.20, 104.00], ["M9", 99.20, 108.00],
    ["M9", 99.20, 142.00], ["M9", 99.20, 146.00], ["M9", 99.20, 150.00], ["M9", 99.20, 154.00], ["M9", 99.20, 158.00],
    ["M9", 99.20, 192.00], ["M9", 99.20, 196.00], ["M9", 99.20, 200.00], ["M9", 99.20, 204.00], ["M9", 99.20, 208.00],
    ["M9", 149.20, 42.00], ["M9", 149.20, 46.00], ["M9", 149.20, 50.00], ["M9", 149.20, 54.00], ["M9", 149.20, 58.00],
    ["M9", 149.20, 92.00], ["M9", 149.20, 96.00], ["M9", 149.20, 100.00], ["M9", 149.20, 104.00], ["M9", 149.20, 108.00],
    ["M9", 149.20, 142.00], ["M9", 149.20, 146.00], ["M9", 149.20, 150.00], ["M9", 149.20, 154.00], ["M9", 149.20, 158.00],
    ["M9", 149.20, 192.00], ["M9", 149.20, 196.00], ["M9", 149.20, 200.00], ["M9", 149.20, 204.00], ["M9", 149.20, 208.00],
    ["M9", 199.20, 42.00], ["M9", 199.20, 46.00], ["M9", 199.20, 50.00], ["M9", 199.20, 54.00], ["M9", 199.20, 58.00],
    ["M9", 199.20, 92.00], ["M9", 199.20, 96.00], ["M9", 199.20, 100.00], ["M9", 199.20, 104.00], ["M9", 199.20, 108.00],
    ["M9", 199.20, 142.00], ["M9", 199.20, 146.00], ["M9", 199.20, 150.00], ["M9", 199.20, 154.00], ["M9", 199.20, 158.00],
    ["M9", 199.20, 192.00], ["M9", 199.20, 196.00], ["M9", 199.20, 200.00], ["M9", 199.20, 204.00], ["M9", 199.20, 208.00],
    ["M9", 249.20, 42.00], ["M9", 249.20, 46.00], ["M9", 249.20, 50.00], ["M9", 249.20, 54.00], ["M9", 249.20, 58.00],
    ["M9", 249.20, 92.00], ["M9", 249.20, 96.00], ["M9", 249.20, 100.00], ["M9", 249.20, 104.00], ["M9", 249.20, 108.00],
    ["M9", 249.20, 142.00], ["M9", 249.20, 146.00], ["M9", 249.20, 150.00], ["M9", 249.20, 154.00], ["M9", 249.20, 158.00],
    ["M9", 249.20, 192.00], ["M9", 249.20, 196.00], ["M9", 249.20, 200.00], ["M9", 249.20, 204.00], ["M9", 249.20, 208.00],
    ["M9", 299.20, 42.00], ["M9", 299.20, 46.00], ["M9", 299.20, 50.00], ["M9", 299.20, 54.00], ["M9", 299.20, 58.00],
    ["M9", 299.20, 92.00], ["M9", 299.20, 96.00], ["M9", 299.20, 100.00], ["M9", 299.20, 104.00], ["M9", 299.20, 108.00],
    ["M9", 299.20, 142.00], ["M9", 299.20, 146.00], ["M9", 299.20, 150.00], ["M9", 299.20, 154.00], ["M9", 299.20, 158.00],
    ["M9", 299.20, 192.00], ["M9", 299.20, 196.00], ["M9", 299.20, 200.00], ["M9", 299.20, 204.00], ["M9", 299.20, 208.00],
    ["M9", 349.20, 42.00], ["M9", 349.20, 46.00], ["M9", 349.20, 50.00], ["M9", 349.20, 54.00], ["M9", 349.20, 58.00],
    ["M9", 349.20, 92.00], ["M9", 349.20, 96.00], ["M9", 349.20, 100.00], ["M9", 349.20, 104.00], ["M9", 349.20, 108.00],
    ["M9", 349.20, 142.00], ["M9", 349.20, 146.00], ["M9", 349.20, 150.00], ["M9", 349.20, 154.00], ["M9", 349.20, 158.00],
    ["M9", 349.20, 192.00], ["M9", 349.20, 196.00], ["M9", 349.20, 200.00], ["M9", 349.20, 204.00], ["M9", 349.20, 208.00],
    ["M9", 399.20, 42.00], ["M9", 399.20, 46.00], ["M9", 399.20, 50.00], ["M9", 399.20, 54.00], ["M9", 399.20, 58.00],
    ["M9", 399.20, 92.00], ["M9", 399.20, 96.00], ["M9", 399.20, 100.00], ["M9", 399.20, 104.00], ["M9", 399.20, 108.00],
    ["M9", 399.20, 142.00], ["M9", 399.20, 146.00], ["M9", 399.20, 150.00], ["M9", 399.20, 154.00], ["M9", 399.20, 158.00],
    ["M9", 399.20, 192.00], ["M9", 399.20, 196.00], ["M9", 399.20, 200.00], ["M9", 399.20, 204.00], ["M9", 399.20, 208.00],
    ["M9", 449.20, 42.00], ["M9", 449.20, 46.00], ["M9", 449.20, 50.00], ["M9", 449.20, 54.00], ["M9", 449.20, 58.00],
    ["M9", 449.20, 92.00], ["M9", 449.20, 96.00], ["M9", 449.20, 100.00], ["M9", 449.20, 104.00], ["M9", 449.20, 108.00],
    ["M9", 449.20, 142.00], ["M9", 449.20, 146.00], ["M9", 449.20, 150.00], ["M9", 449.20, 154.00], ["M9", 449.20, 158.00],
    ["M9", 449.20, 192.00], ["M9", 449.20, 196.00], ["M9", 449.20, 200.00], ["M9", 449.20, 204.00], ["M9", 449.20, 208.00],
    ["M9", 499.20, 42.00], ["M9", 499.20, 46.00], ["M9", 499.20, 50.00], ["M9", 499.20, 54.00], ["M9", 499.20, 58.00],
    ["M9", 499.20, 92.00], ["M9", 499.20, 96.00], ["M9", 499.20, 100.00], ["M9", 499.20, 104.00], ["M9", 499.20, 108.00],
    ["M9", 499.20, 142.00], ["M9", 499.20, 146.00], ["M9", 499.20, 150.00], ["M9", 499.20, 154.00], ["M9", 499.20, 158.00],
    ["M9", 499.20, 192.00], ["M9", 499.20, 196.00], ["M9", 499.20, 200.00], ["M9", 499.20, 204.00], ["M9", 499.20, 208.00],
    ["M9", 549.20, 42.00], ["M9", 549.20, 46.00], ["M9", 549.20, 50.00], ["M9", 549.20, 54.00], ["M9", 549.20, 58.00],
    ["M9", 549.20, 92.00], ["M9", 549.20, 96.00], ["M9", 549.20, 100.00], ["M9", 549.20, 104.00], ["M9", 549.20, 108.00],
    ["M9", 549.20, 142.00], ["M9", 549.20, 146.00], ["M9", 549.20, 150.00], ["M9", 549.20, 154.00], ["M9", 549.20, 158.00],
    ["M9", 549.20, 192.00], ["M9", 549.20, 196.00], ["M9", 549.20, 200.00], ["M9", 549.20, 204.00], ["M9", 549.20, 208.00],
    ["M9", 599.20, 42.00], ["M9", 599.20, 46.00], ["M9", 599.20, 50.00], ["M9", 599.20, 54.00], ["M9", 599.20, 58.00],
    ["M9", 599.20, 92.00], ["M9", 599.20, 96.00], ["M9", 599.20, 100.00], ["M9", 599.20, 104.00], ["M9", 599.20, 108.00],
    ["M9", 599.20, 142.00], ["M9", 599.20, 146.00], ["M9", 599.20, 150.00], ["M9", 599.20, 154.00], ["M9", 599.20, 158.00],
    ["M9", 599.20, 192.00], ["M9", 599.20, 196.00], ["M9", 599.20, 200.00], ["M9", 599.20, 204.00], ["M9", 599.20, 208.00],
    ["M9", 649.20, 42.00], ["M9", 649.20, 46.00], ["M9", 649.20, 50.00], ["M9", 649.20, 54.00], ["M9", 649.20, 58.00],
    ["M9", 649.20, 92.00], ["M9", 649.20, 96.00], ["M9", 649.20, 100.00], ["M9", 649.20, 104.00], ["M9", 649.20, 108.00],
    ["M9", 649.20, 142.00], ["M9", 649.20, 146.00], ["M9", 649.20, 150.00], ["M9", 649.20, 154.00], ["M9", 649.20, 158.00],
    ["M9", 649.20, 192.00], ["M9", 649.20, 196.00], ["M9", 649.20, 200.00], ["M9", 649.20, 204.00], ["M9", 649.20, 208.00],
    ["M9", 699.20, 42.00], ["M9", 699.20, 46.00], ["M9", 699.20, 50.00], ["M9", 699.20, 54.00], ["M9", 699.20, 58.00],
    ["M9", 699.20, 92.00], ["M9", 699.20, 96.00], ["M9", 699.20, 100.00], ["M9", 699.20, 104.00], ["M9", 699.20, 108.00],
    ["M9", 699.20, 142.00], ["M9", 699.20, 146.00], ["M9", 699.20, 150.00], ["M9", 699.20, 154.00], ["M9", 699.20, 158.00],
    ["M9", 699.20, 192.00], ["M9", 699.20, 196.00], ["M9", 699.20, 200.00], ["M9", 699.20, 204.00], ["M9", 699.20, 208.00],
    ["M9", 749.20, 42.00], ["M9", 749.20, 46.00], ["M9", 749.20, 50.00], ["M9", 749.20, 54.00], ["M9", 749.20, 58.00],
    ["M9", 749.20, 92.00], ["M9", 749.20, 96.00], ["M9", 749.20, 100.00], ["M9", 749.20, 104.00], ["M9", 749.20, 108.00],
    ["M9", 749.20, 142.00], ["M9", 749.20, 146.00], ["M9", 749.20, 150.00], ["M9", 749.20, 154.00], ["M9", 749.20, 158.00],
    ["M9", 749.20, 192.00], ["M9", 749.20, 196.00], ["M9", 749.20, 200.00], ["M9", 749.20, 204.00], ["M9", 749.20, 208.00],
    ["M9", 799.20, 42.00], ["M9", 799.20, 46.00], ["M9", 799.20, 50.00], ["M9", 799.20, 54.00], ["M9", 799.20, 58.00],
    ["M9", 799.20, 92.00], ["M9", 799.20, 96.00], ["M9", 799.20, 100.00], ["M9", 799.20, 104.00], ["M9", 799.20, 108.00],
    ["M9", 799.20, 142.00], ["M9", 799.20, 146.00], ["M9", 799.20, 150.00], ["M9", 799.20, 154.00], ["M9", 799.20, 158.00],
    ["M9", 799.20, 192.00], ["M9", 799.20, 196.00], ["M9", 799.20, 200.00], ["M9", 799.20, 204.00], ["M9", 799.20, 208.00],
    ["M9", 849.20, 42.00], ["M9", 849.20, 46.00], ["M9", 849.20, 50.00], ["M9", 849.20, 54.00], ["M9", 849.20, 58.00],
    ["M9", 849.20, 92.00], ["M9", 849.20, 96.00], ["M9", 849.20, 100.00], ["M9", 849.20, 104.00], ["M9", 849.20, 108.00],
    ["M9", 849.20, 142.00], ["M9", 849.20, 146.00], ["M9", 849.20, 150.00], ["M9", 849.20, 154.00], ["M9", 849.20, 158.00],
    ["M9", 849.20, 192.00], ["M9", 849.20, 196.00], ["M9", 849.20, 200.00], ["M9", 849.20, 204.00], ["M9", 849.20, 208.00],
    ["M9", 899.20, 42.00], ["M9", 899.20, 46.00], ["M9", 899.20, 50.00], ["M9", 899.20, 54.00], ["M9", 899.20, 58.00],
    ["M9", 899.20, 92.00], ["M9", 899.20, 96.00], ["M9", 899.20, 100.00], ["M9", 899.20, 104.00], ["M9", 899.20, 108.00],
    ["M9", 899.20, 142.00], ["M9", 899.20, 146.00], ["M9", 899.20, 150.00], ["M9", 899.20, 154.00], ["M9", 899.20, 158.00],
    ["M9", 899.20, 192.00], ["M9", 899.20, 196.00], ["M9", 899.20, 200.00], ["M9", 899.20, 204.00], ["M9", 899.20, 208.00],
    ["M9", 949.20, 42.00], ["M9", 949.20, 46.00], ["M9", 949.20, 50.00], ["M9", 949.20, 54.00], ["M9", 949.20, 58.00],
    ["M9", 949.20, 92.00], ["M9", 949.20, 96.00], ["M9", 949.20, 100.00], ["M9", 949.20, 104.00], ["M9", 949.20, 108.00],
    ["M9", 949.20, 142.00], ["M9", 949.20, 146.00], ["M9", 949.20, 150.00], ["M9", 949.20, 154.00], ["M9", 949.20, 158.00],
]
sources.VSS = [
    ["M9", 24.20, 17.00], ["M9", 24.20, 21.00], ["M9", 24.20, 25.00], ["M9", 24.20, 29.00], ["M9", 24.20, 33.00],
    ["M9", 24.20, 67.00], ["M9", 24.20, 71.00], ["M9", 24.20, 75.00], ["M9", 24.20, 79.00], ["M9", 24.20, 83.00],
    ["M9", 24.20, 117.00], ["M9", 24.20, 121.00], ["M9", 24.20, 125.00], ["M9", 24.20, 129.00], ["M9", 24.20, 133.00],
    ["M9", 24.20, 167.00], ["M9", 24.20, 171.00], ["M9", 24.20, 175.00], ["M9", 24.20, 179.00], ["M9", 24.20, 183.00],
    ["M9", 74.20, 17.00], ["M9", 74.20, 21.00], ["M9", 74.20, 25.00], ["M9", 74.20, 29.00], ["M9", 74.20, 33.00],
    ["M9", 74.20, 67.00], ["M9", 74.20, 71.00], ["M9", 74.20, 75.00], ["M9", 74.20, 79.00], ["M9", 74.20, 83.00],
    ["M9", 74.20, 117.00], ["M9", 74.20, 121.00], ["M9", 74.20, 125.00], ["M9", 74.20, 129.00], ["M9", 74.20, 133.00],
    ["M9", 74.20, 167.00], ["M9", 74.20, 171.00], ["M9", 74.20, 175.00], ["M9", 74.20, 179.00], ["M9", 74.20, 183.00],
    ["M9", 124.20, 17.00], ["M9", 124.20, 21.00], ["M9", 124.20, 25.00], ["M9", 124.20, 29.00], ["M9", 124.20, 33.00],
    ["M9", 124.20, 67.00], ["M9", 124.20, 71.00], ["M9", 124.20, 75.00], ["M9", 124.20, 79.00], ["M9", 124.20, 83.00],
    ["M9", 124.20, 117.00], ["M9", 124.20, 121.00], ["M9", 124.20, 125.00], ["M9", 124.20, 129.00], ["M9", 124.20, 133.00],
    ["M9", 124.20, 167.00], ["M9", 124.20, 171.00], ["M9", 124.20, 175.00], ["M9", 124.20, 179.00], ["M9", 124.20, 183.00],
    ["M9", 174.20, 17.00], ["M9", 174.20, 21.00], ["M9", 174.20, 25.00], ["M9", 174.20, 29.00], ["M9", 174.20, 33.00],
    ["M9", 174.20, 67.00], ["M9", 174.20, 71.00], ["M9", 174.20, 75.00], ["M9", 174.20, 79.00], ["M9", 174.20, 83.00],
    ["M9", 174.20, 117.00], ["M9", 174.20, 121.00], ["M9", 174.20, 125.00], ["M9", 174.20, 129.00], ["M9", 174.20, 133.00],
    ["M9", 174.20, 167.00], ["M9", 174.20, 171.00], ["M9", 174.20, 175.00], ["M9", 174.20, 179.00], ["M9", 174.20, 183.00],
    ["M9", 224.20, 17.00], ["M9", 224.20, 21.00], ["M9", 224.20, 25.00], ["M9", 224.20, 29.00], ["M9", 224.20, 33.00],
    ["M9", 224.20, 67.00], ["M9", 224.20, 71.00], ["M9", 224.20, 75.00], ["M9", 224.20, 79.00], ["M9", 224.20, 83.00],
    ["M9", 224.20, 117.00], ["M9", 224.20, 121.00], ["M9", 224.20, 125.00], ["M9", 224.20, 129.00], ["M9", 224.20, 133.00],
    ["M9", 224.20, 167.00], ["M9", 224.20, 171.00], ["M9", 224.20, 175.00], ["M9", 224.20, 179.00], ["M9", 224.20, 183.00],
    ["M9", 274.20, 17.00], ["M9", 274.20, 21.00], ["M9", 274.20, 25.00], ["M9", 274.20, 29.00], ["M9", 274.20, 33.00],
    ["M9", 274.20, 67.00], ["M9", 274.20, 71.00], ["M9", 274.20, 75.00], ["M9", 274.20, 79.00], ["M9", 274.20, 83.00],
    ["M9", 274.20, 117.00], ["M9", 274.20, 121.00], ["M9", 274.20, 125.00], ["M9", 274.20, 129.00], ["M9", 274.20, 133.00],
    ["M9", 274.20, 167.00], ["M9", 274.20, 171.00], ["M9", 274.20, 175.00], ["M9", 274.20, 179.00], ["M9", 274.20, 183.00],
    ["M9", 324.20, 17.00], ["M9", 324.20, 21.00], ["M9", 324.20, 25.00], ["M9", 324.20, 29.00], ["M9", 324.20, 33.00],
    ["M9", 324.20, 67.00], ["M9", 324.20, 71.00], ["M9", 324.20, 75.00], ["M9", 324.20, 79.00], ["M9", 324.20, 83.00],
    ["M9", 324.20, 117.00], ["M9", 324.20, 121.00], ["M9", 324.20, 125.00], ["M9", 324.20, 129.00], ["M9", 324.20, 133.00],
    ["M9", 324.20, 167.00], ["M9", 324.20, 171.00], ["M9", 324.20, 175.00], ["M9", 324.20, 179.00], ["M9", 324.20, 183.00],
    ["M9", 374.20, 17.00], ["M9", 374.20, 21.00], ["M9", 374.20, 25.00], ["M9", 374.20, 29.00], ["M9", 374.20, 33.00],
    ["M9", 374.20, 67.00], ["M9", 374.20, 71.00], ["M9", 374.20, 75.00], ["M9", 374.20, 79.00], ["M9", 374.20, 83.00],
    ["M9", 374.20, 117.00], ["M9", 374.20, 121.00], ["M9", 374.20, 125.00], ["M9", 374.20, 129.00], ["M9", 374.20, 133.00],
    ["M9", 374.20, 167.00], ["M9", 374.20, 171.00], ["M9", 374.20, 175.00], ["M9", 374.20, 179.00], ["M9", 374.20, 183.00],
    ["M9", 424.20, 17.00], ["M9", 424.20, 21.00], ["M9", 424.20, 25.00], ["M9", 424.20, 29.00], ["M9", 424.20, 33.00],
    ["M9", 424.20, 67.00], ["M9", 424.20, 71.00], ["M9", 424.20, 75.00], ["M9", 424.20, 79.00], ["M9", 424.20, 83.00],
    ["M9", 424.20, 117.00], ["M9", 424.20, 121.00], ["M9", 424.20, 125.00], ["M9", 424.20, 129.00], ["M9", 424.20, 133.00],
    ["M9", 424.20, 167.00], ["M9", 424.20, 171.00], ["M9", 424.20, 175.00], ["M9", 424.20, 179.00], ["M9", 424.20, 183.00],
    ["M9", 474.20, 17.00], ["M9", 474.20, 21.00], ["M9", 474.20, 25.00], ["M9", 474.20, 29.00], ["M9", 474.20, 33.00],
    ["M9", 474.20, 67.00], ["M9", 474.20, 71.00], ["M9", 474.20, 75.00], ["M9", 474.20, 79.00], ["M9", 474.20, 83.00],
    ["M9", 474.20, 117.00], ["M9", 474.20, 121.00], ["M9", 474.20, 125.00], ["M9", 474.20, 129.00], ["M9", 474.20, 133.00],
    ["M9", 474.20, 167.00], ["M9", 474.20, 171.00], ["M9", 474.20, 175.00], ["M9", 474.20, 179.00], ["M9", 474.20, 183.00],
    ["M9", 524.20, 17.00], ["M9", 524.20, 21.00], ["M9", 524.20, 25.00], ["M9", 524.20, 29.00], ["M9", 524.20, 33.00],
    ["M9", 524.20, 67.00], ["M9", 524.20, 71.00], ["M9", 524.20, 75.00], ["M9", 524.20, 79.00], ["M9", 524.20, 83.00],
    ["M9", 524.20, 117.00], ["M9", 524.20, 121.00], ["M9", 524.20, 125.00], ["M9", 524.20, 129.00], ["M9", 524.20, 133.00],
    ["M9", 524.20, 167.00], ["M9", 524.20, 171.00], ["M9", 524.20, 175.00], ["M9", 524.20, 179.00], ["M9", 524.20, 183.00],
    ["M9", 574.20, 17.00], ["M9", 574.20, 21.00], ["M9", 574.20, 25.00], ["M9", 574.20, 29.00], ["M9", 574.20, 33.00],
    ["M9", 574.20, 67.00], ["M9", 574.20, 71.00], ["M9", 574.20, 75.00], ["M9", 574.20, 79.00], ["M9", 574.20, 83.00],
    ["M9", 574.20, 117.00], ["M9", 574.20, 121.00], ["M9", 574.20, 125.00], ["M9", 574.20, 129.00], ["M9", 574.20, 133.00],
    ["M9", 574.20, 167.00], ["M9", 574.20, 171.00], ["M9", 574.20, 175.00], ["M9", 574.20, 179.00], ["M9", 574.20, 183.00],
    ["M9", 624.20, 17.00], ["M9", 624.20, 21.00], ["M9", 624.20, 25.00], ["M9", 624.20, 29.00], ["M9", 624.20, 33.00],
    ["M9", 624.20, 67.00], ["M9", 624.20, 71.00], ["M9", 624.20, 75.00], ["M9", 624.20, 79.00], ["M9", 624.20, 83.00],
    ["M9", 624.20, 117.00], ["M9", 624.20, 121.00], ["M9", 624.20, 125.00], ["M9", 624.20, 129.00], ["M9", 624.20, 133.00],
    ["M9", 624.20, 167.00], ["M9", 624.20, 171.00], ["M9", 624.20, 175.00], ["M9", 624.20, 179.00], ["M9", 624.20, 183.00],
    ["M9", 674.20, 17.00], ["M9", 674.20, 21.00], ["M9", 674.20, 25.00], ["M9", 674.20, 29.00], ["M9", 674.20, 33.00],
    ["M9", 674.20, 67.00], ["M9", 674.20, 71.00], ["M9", 674.20, 75.00], ["M9", 674.20, 79.00], ["M9", 674.20, 83.00],
    ["M9", 674.20, 117.00], ["M9", 674.20, 121.00], ["M9", 674.20, 125.00], ["M9", 674.20, 129.00], ["M9", 674.20, 133.00],
    ["M9", 674.20, 167.00], ["M9", 674.20, 171.00], ["M9", 674.20, 175.00], ["M9", 674.20, 179.00], ["M9", 674.20, 183.00],
    ["M9", 724.20, 17.00], ["M9", 724.20, 21.00], ["M9", 724.20, 25.00], ["M9", 724.20, 29.00], ["M9", 724.20, 33.00],
    ["M9", 724.20, 67.00], ["M9", 724.20, 71.00], ["M9", 724.20, 75.00], ["M9", 724.20, 79.00], ["M9", 724.20, 83.00],
    ["M9", 724.20, 117.00], ["M9", 724.20, 121.00], ["M9", 724.20, 125.00], ["M9", 724.20, 129.00], ["M9", 724.20, 133.00],
    ["M9", 724.20, 167.00], ["M9", 724.20, 171.00], ["M9", 724.20, 175.00], ["M9", 724.20, 179.00], ["M9", 724.20, 183.00],
    ["M9", 774.20, 17.00], ["M9", 774.20, 21.00], ["M9", 774.20, 25.00], ["M9", 774.20, 29.00], ["M9", 774.20, 33.00],
    ["M9", 774.20, 67.00], ["M9", 774.20, 71.00], ["M9", 774.20, 75.00], ["M9", 774.20, 79.00], ["M9", 774.20, 83.00],
    ["M9", 774.20, 117.00], ["M9", 774.20, 121.00], ["M9", 774.20, 125.00], ["M9", 774.20, 129.00], ["M9", 774.20, 133.00],
    ["M9", 774.20, 167.00], ["M9", 774.20, 171.00], ["M9", 774.20, 175.00], ["M9", 774.20, 179.00], ["M9", 774.20, 183.00],
    ["M9", 824.20, 17.00], ["M9", 824.20, 21.00], ["M9", 824.20, 25.00], ["M9", 824.20, 29.00], ["M9", 824.20, 33.00],
    ["M9", 824.20, 67.00], ["M9", 824.20, 71.00], ["M9", 824.20, 75.00], ["M9", 824.20, 79.00], ["M9", 824.20, 83.00],
    ["M9", 824.20, 117.00], ["M9", 824.20, 121.00], ["M9", 824.20, 125.00], ["M9", 824.20, 129.00], ["M9", 824.20, 133.00],
    ["M9", 824.20, 167.00], ["M9", 824.20, 171.00], ["M9", 824.20, 175.00], ["M9", 824.20, 179.00], ["M9", 824.20, 183.00],
    ["M9", 874.20, 17.00], ["M9", 874.20, 21.00], ["M9", 874.20, 25.00], ["M9", 874.20, 29.00], ["M9", 874.20, 33.00],
    ["M9", 874.20, 67.00], ["M9", 874.20, 71.00], ["M9", 874.20, 75.00], ["M9", 874.20, 79.00], ["M9", 874.20, 83.00],
    ["M9", 874.20, 117.00], ["M9", 874.20, 121.00], ["M9", 874.20, 125.00], ["M9", 874.20, 129.00], ["M9", 874.20, 133.00],
    ["M9", 874.20, 167.00], ["M9", 874.20, 171.00], ["M9", 874.20, 175.00], ["M9", 874.20, 179.00], ["M9", 874.20, 183.00],
    ["M9", 924.20, 17.00], ["M9", 924.20, 21.00], ["M9", 924.20, 25.00], ["M9", 924.20, 29.00], ["M9", 924.20, 33.00],
    ["M9", 924.20, 67.00], ["M9", 924.20, 71.00], ["M9", 924.20, 75.00], ["M9", 924.20, 79.00], ["M9", 924.20, 83.00],
    ["M9", 924.20, 117.00], ["M9", 924.20, 121.00], ["M9", 924.20, 125.00], ["M9", 924.20, 129.00], ["M9", 924.20, 133.00],
]

# Functional ports in scan shift: half the 10 ns shift period
[[timing.port]]
name = "sch*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "dfi*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Scan ports, timed only in shift mode, and the drive and load of every port
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "ecc_part"
lef = "build/ecc_part/views/ecc_part.lef"
gds = "build/ecc_part/final.gds"
lib = { slow = "build/ecc_part/views/ecc_part_SS.lib", typical = "build/ecc_part/views/ecc_part_TT.lib", fast = "build/ecc_part/views/ecc_part_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/darwen_ecc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/darwen_ecc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/darwen_ecc/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/darwen_ecc/bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# Lockup latches of the scan chains, which the flow inserts after placement
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a top chain passes from ring_clk to clk, transparent while the launching clock is low"

# Crossings between clk, ring_clk and tck
[[crossing]]
scheme = "synchroniser"
from = ["bist_start_request", "bist_start_acknowledge", "bist_running_status", "bist_done", "u_reg_bus.request", "u_reg_bus.acknowledge", "u_reg_bus.core_ready"]
reason = "Handshake flags of the BIST start and the register bus, and the BIST running, BIST done and core-ready flags, each a register into a sync_2ff wrapper"

[[crossing]]
scheme = "qualified"
from = ["access_write", "access_addr", "access_wdata"]
to = ["u_reg_bus.core_write", "u_reg_bus.core_addr", "u_reg_bus.core_wdata"]
reason = "The ring side holds the access from the rise of its request until the acknowledge returns, and the core side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bus.core_status", "u_reg_bus.core_rdata"]
to = ["u_ring_node.response_status", "u_ring_node.response_rdata"]
reason = "The core side holds the response from before the acknowledge rises until the request falls, and the ring side loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["bist_pass", "bist_fail_map"]
to = ["u_jtag_tap.status_pass", "u_jtag_tap.status_fail_map"]
reason = "The BIST controller holds its result while done is high, and the TAP copies it when the synchronized done flag rises"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.u_sync.stage1_q", "u_ring_reset_sync.u_sync.stage1_q"]
reason = "Core and ring pin resets into their reset synchronizers"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous clear of the TAP's own flops, which are not scanned. It is released with tms high, so the TAP stays in Test-Logic-Reset at the first tck edge after the release"

# In test mode the tester drives the resets past the bypassed synchronizers
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "ring_rst_n"]
reason = "test_mode bypasses both reset synchronizers, and the tester changes the resets away from the clock edges. The SDC bounds each to one period of its clock"

# Scan ports outside shift
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "Chain inputs of the partitions, read only with scan_en high in shift mode. The tester neither drives nor strobes the chains in the other modes"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "Chain outputs, which only shift mode strobes. The flop at a chain's tail can be on any of the top's clocks"
