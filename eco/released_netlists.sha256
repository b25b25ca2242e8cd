04be79189084e734dc1a51c212e87d2e1b0c81e97b466f890a32ad7d238f00b1  build/synth/wcb.v
75c54b268c3c5756eb9a17cc72dcff1ca60be5ad6b56d46d72852192495c09df  build/synth_eco2/wcb.v
61d5a6d93efbfd54fabcdbb2cc29363898f66209874563d04e8337c7f812abee  build/synth_metal/wcb.v
9d893ca1c545131d44eb079cd1e45adb1e21f2cdfe4c885bc8e2773c42551abd  build/synth_fast/wcb.v
ea00255b7d8c60f1fb4d417593b01c2b829de9fd3204bbfef6757be20fadde58  build/synth_fix/wcb.v
