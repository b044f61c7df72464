(.files, .bench.files, .bench.data) |= map($root + .)
| .spec = $root + .spec
| .model = $root + .model
