{
  "revision": "gce_eco",
  "patch": "eco/gce_eco.patch",
  "cases": ["eco_words", "eco_resets"],
  "runs": [
    {"test": "eco_words", "lanes": 1},
    {"test": "eco_resets", "lanes": 1},
    {"test": "eco_words", "lanes": 4},
    {"test": "eco_resets", "lanes": 4},
    {"test": "lane_rate", "lanes": 2},
    {"test": "lane_rate", "lanes": 4}
  ]
}
