import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1000, 1600)
